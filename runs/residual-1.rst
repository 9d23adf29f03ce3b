residual-1: residual latency measured on the RTL
================================================

The specification limits the residual latency at D = 0 to 8 cycles, and the
plan (section Residual path) gives 7 by its pipeline, with D adding exactly D
cycles. ``make residual-latency`` (``tests/residual``) measures it on the
RTL at commit b34767d: the bench drives the top's ports, sets ``DELAY``
through the register ring, steps each residual lane at its port and looks for
the step in each partition's phase adder register
(``u_chanN.u_frontend.u_carrier.angle``). It counts the capture edge as
cycle 1.

============  ===================  ============  ======================
Channel       D = 0 after reset    D = 510       D = 0 programmed again
============  ===================  ============  ======================
0             7                    517           7
1             7                    517           7
2             7                    517           7
3             7                    517           7
============  ===================  ============  ======================

D = 510 is the largest delay that the ``DELAY`` register takes. The test
and its self-test took 28 s and 88 s at two jobs. The self-test fails the
test on three changed copies of the RTL, each on its own message:

=============================  ============================================
Changed copy                   Message
=============================  ============================================
an extra read data register    8 cycles, not the plan's 7
D + 1 for a nonzero D          518 cycles, not the D = 0 figure 7 plus 510
two stages on channel 2 only   9 cycles, over the limit of 8
=============================  ============================================

From the run's log::

  residual_latency: channel 0: 7 cycles at D = 0 after reset, 517 at D = 510, 7 at D = 0 programmed
  RESIDUAL LATENCY PASS
  residual_latency self-test: 3 passed, 0 failed

Not covered: the gate-level netlists (the test runs on the RTL with the
kit's behavioural two-port memory model), a ``DELAY`` write above 510, and
the lower 19 bits of the phase, which the phase adder register does not
keep. The carrier phase stays at zero through the test.
