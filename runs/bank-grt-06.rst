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

The router also took the non-default rule off clock nets to reduce congestion (GRT-0273 on ``bk2_clk_east`` and others). The cells lie in the column between the data macros. The run was stopped about 40 minutes in, before any repair, as not converging. The vertical layer M3 is the one that ran short, so the next route keeps M2 at 0.45 and M4-M5 at 0.20 and returns M3 to the platform's 0.25. That route started before this record was written and has no result here.
