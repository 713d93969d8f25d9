Netlist checks before routing
=============================

Sign-off groups that need no routed layout, run with ``--only`` on the netlists that exist, and the own
checks on the global-route database of run 8. The logic checks read the placement-3 netlist (RTL of
commit ``21cc135``, the frozen RTL), through a scratch copy of the configuration that named that
database. None of this replaces the whole run on the final layout, which has not happened yet.

Lines from the sign-off runs::

   FAIL  crossings    8 of 9 items passed, 70 s
           fail pending/*: nothing fails under the pending row aitne_xts:crossings: remove the row
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 37 s
           note: constant outputs that are listed: 6
   FAIL  equiv        6 of 7 items passed, 59 s
           fail pending/*: nothing fails under the pending row aitne_xts:equiv: remove the row
   FAIL  rtl          7 of 8 items passed, 1068 s
           note: not a full proof: 32 of 49273 compare points rest on 20000 random cycles (u_egress.crc[0], ...)
   FAIL  gatesim      24 of 25 items passed, 1572 s
           fail pending/*: nothing fails under the pending row aitne_xts:gatesim: remove the row

In each FAIL above, the one failing item was the stale pending row itself: the check passed. The four
[[crossing]] entries (Gray pointers, FIFO words as qualified data, the reset ports into both reset
synchronizers, the media reset state into the core) passed in func and shift. The structure check first
found six constant outputs, the zero fields of the status word (bits 7:6 and 15:12); they are listed
under [[allow]] with that reason. ``signoff --early`` on the placed database of run 8 passed sdc,
constrained, exceptions and the tap rule in both modes (82,737 timed endpoints, 15 exceptions).

The rows stay in ``signoff/pending`` with these results until the final netlist exists, because the
checks read the final layout.

Own checks on the global-route database (``build/flow/grt.odb``)::

   PASS utilization: 52.06% at floorplan, 56.49% at grt, target 52%
   PASS SLVT share: 3.7% of 117754 cells, at most 32%
   PASS keep-out wiring: 0 shapes below M5 inside
   PASS scan chains: 16 chains (15 clk_core, 1 clk_media), 15897 flops, lengths 173 to 1049
   14 passed, 0 failed                                   (check_floorplan.py)
   17 passed, 0 failed                                   (make check-scan, 234 s)
   note: placement estimate of the parasitics, not an extraction
   PASS clk_core slow: 15741 pins, insertion min 354.8 mean 369.2 max 444.2 ps, skew 89.5 ps
   PASS clk_media slow: 175 pins, insertion min 207.1 mean 219.4 max 273.9 ps, skew 66.9 ps
   clock tree: 4 passed, 0 failed                        (make check-clock-tree CLOCK_STAGE=grt CLOCK_SPEF=)
   14 passed, 0 failed                                   (make check-reset on the RTL and a netlist written
                                                          from grt.odb without taps, 61 s)

Bad inputs seen to fail: the clock-tree check with ``SKEW_LIMIT=50`` (0 passed, 4 failed) and with a
SPEF path that does not exist (``FAIL parasitics``); the SLVT share with ``SLVT_SHARE=0.01``
(``FAIL SLVT share: 4.0% of 107381 cells, at most 1%``). With the platform's default clock wire RC in
place of M5, the preview read 540.7 ps of insertion and 144.4 ps of skew for clk_core at SS, over both
limits, so the extracted figure on the routed layout decides; the clk_core insertion of 444 ps is 6 ps
under its limit.
