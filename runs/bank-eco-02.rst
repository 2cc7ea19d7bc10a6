bank-eco-02: the second ECO round on the bank (stopped before writing)
=====================================================================

Stage: ``make -C flow bank-eco`` round 2 (``flow/tex_bank/eco.tcl`` with
``ECO_DRC_ROUNDS=3``, six threads), on round 1's final database and its own
extraction (``eco`` variant), into the ``eco2`` variant.

The round's timing at its start agreed with signoff-bank-02 on the same
database: setup -13.90 ps at SS, hold -5.93 / -14.02 / -25.36 ps at
SS / TT / FF (sign-off: -13.9, -2.9, -14.0, -25.4 ps), setup TNS -0.022 ns.

Slack per corner in ps, from the round's log:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
   * - before
     - -13.90
     - -5.93
     - 145.68
     - -14.02
     - 224.68
     - -25.36
   * - after 41 more clock buffers (slow pins of round 1's buffers and two leaf buffers)
     - -16.98
     - -8.32
     - 141.93
     - -11.89
     - 225.70
     - -16.23
   * - after setup repair (42 resized, 34 to a faster Vt)
     - 1.05
     - -8.32
     - 151.06
     - -11.89
     - 226.10
     - -16.23
   * - after hold repair (118 hold buffers)
     - -25.89
     - 14.45
     - 133.31
     - 10.89
     - 213.62
     - 10.20
   * - after the second setup repair (17 resized)
     - 0.11
     - 14.45
     - 144.89
     - 10.89
     - 220.34
     - 10.20

216 cells were new or resized and 475 nets were routed again. The router went
from 4,139 violations after its first pass to 120 after the tenth, 16 after
the twelfth, 2 after the 19th and 1 after the 26th, and ended its 30
iterations with 1: the M2 short of round 1 was gone, and what was left is an
M2 spacing between ``g_set[5].g_way[3].u_line.allocate`` and the low data
macro at (28.6, 59.4) um, the same place as round 1's second violation.

The round then stopped with ``FLW-0970`` before writing its database: the
router's report names the net as the database does, with its brackets
escaped (``g_set\[5\].g_way\[3\].u_line.allocate``), and the script looked it
up with the escapes taken out, found nothing, and failed. A scratch session on
round 1's database found the net by the name as written and not by the
unescaped one. The script now looks up the name as written first, and, should
no named net be found, warns, closes the incremental route and writes what it
has, leaving the violation to sign-off's routing check. The round was not run
again in the session (about two and a half hours at six threads); the bank's
signed-off figures stay those of signoff-bank-02.
