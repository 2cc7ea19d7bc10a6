bank-grt-06: the bank's global route with M2 and M3 kept freer (stopped, overflow not converging)
===============================================================================================

``make -C flow bank-route BANK_ROUTE_CORES=10`` on rebuild-01's bank tree, with the global-route layer adjustments of ``flow/tex_bank/pre_grt.tcl`` at M2 0.45, M3 0.35 and M4-M5 0.20 (platform: 0.25 on all), against bank-route-05's detailed-route violations on M2 and M3. The derated resources read::

    M2   Horizontal  337858  173627  48.61%
    M3   Vertical    442295  273932  38.07%
    M4   Horizontal  339596  255214  24.85%
    M5   Vertical    325882  243566  25.26%

The first global route did not end without overflow. The router's congestion reports (``reports/.../congestion-N.rpt``) counted overflowing cells after its extra iterations::

    after iteration   5    10    15    20    25
    cells           337   165   160   148   145   (104 vertical at 25)

The router also took the non-default rule off clock nets to reduce congestion (GRT-0273 on ``bk2_clk_east`` and others). The cells lie in the column between the data macros. The run was stopped about 40 minutes in, before any repair, as not converging. The vertical layer M3 is the one that ran short, so the next route keeps M2 at 0.45 and M4-M5 at 0.20 and returns M3 to the platform's 0.25. That route's first global route ended with no overflow in 237 s (10 threads)::

    M2   173627   89767  51.70%  0 / 0 / 0
    M3   328233  194831  59.36%  0 / 0 / 0
    M4   255214  111340  43.63%  0 / 0 / 0
    M5   243566   90027  36.96%  0 / 0 / 0

Against bank-route-05 (flat 0.25), M2 carries 89,767 instead of 110,223 and M4 111,340 instead of 92,326. Its repair (985 endpoints failing setup before it, the worst 30% repaired) and its detailed route were still running at this landing; whether the detailed route is faster is not known.
