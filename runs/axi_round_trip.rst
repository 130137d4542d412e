============================
Write master round-trip run
============================

The architecture plan asks the write master for at most 64 open bursts and
for full rate with a B round trip of up to 128 cycles. The write master's own
testbench (``vsw_axi_wr_tb``) keeps its line source full, answers every burst
exactly T cycles after its AW handshake and times 2,048 W beats after a warm-up
of 512. It also checks the 64-burst limit on the bus, the order of the W beats,
the burst fields and the responses.

On the current write master the bench gave full rate up to 126 cycles and
less above. The runs were made in Icarus on the testbench of commit 42289bc,
those at 127 and 129 cycles outside any target.

.. code-block:: text

   round trip 126 to 126 cycles: 2048 beats in 2048 cycles, 1.0000 beats per cycle
   round trip 127 to 127 cycles: 2048 beats in 2064 cycles, 0.9922 beats per cycle
   round trip 128 to 128 cycles: 2048 beats in 2080 cycles, 0.9846 beats per cycle
   round trip 129 to 129 cycles: 2048 beats in 2096 cycles, 0.9771 beats per cycle
   round trip 160 to 160 cycles: 2048 beats in 2592 cycles, 0.7901 beats per cycle

1 Cause
=======

Every port of the write master is registered, so ``m_axi_awvalid`` comes from
a flop and a B response reaches the slot count only through the B port flop.
A burst therefore holds its slot for its round trip plus two cycles
(specification, section 7.5), and 64 slots cover 128 cycles of full rate only
up to a 126-cycle round trip. Full rate at 128 cycles needs an AW handshake on
the same edge as a B response that the master has not yet seen. If that
response comes one cycle later, 65 bursts are on the bus.

A copy of the write master in the build folder was changed to allow 65 open
bursts (``open_full`` from a count above 64) to confirm this. It reached
1.0000 beats per cycle at 128 cycles and broke the limit at 129 cycles, at
160 cycles and in the random run:

.. code-block:: text

   round trip 128 to 128 cycles: 2048 beats in 2048 cycles, 1.0000 beats per cycle
   BENCH FAIL [cycle 143] 65 bursts open on the bus

The two figures of the architecture plan cannot both hold with registered
ports. The design keeps the 64-burst limit, and the 128-cycle figure is not
met. It stays listed as ``axi_round_trip`` in ``signoff/pending``.

2 Testbench error at 160 cycles
===============================

The bench first required 128 beats per T cycles above 128 cycles, which is
0.8000 beats per cycle at 160 cycles, and failed there at 0.7901:

.. code-block:: text

   BENCH FAIL [cycle 3713] 0.7901 beats per cycle at a round trip of 160 cycles, 0.8000 required

The interface specification, section 4.3, states 128 beats every T + 2 cycles
above 126 cycles, because of the same two cycles per slot, which is
128 / 162 = 0.7901 at 160 cycles. The failure was therefore an error of the
bench against the specification and not a miss of the design. The bench now
expects T + 2 cycles, so its 160-cycle run checks the rate that the
specification states, and it passes. Up to 128 cycles it still requires full
rate, which is the architecture plan's figure.

3 Checks after the change
=========================

A failing extra bench stops the mutant and coverage checks of sign-off, so the
``[[extra_bench]]`` entry keeps the runs at 126 and 160 cycles and the random
run. The 128-cycle run is made by ``make check-axi-round-trip``, which builds
the bench in Icarus and fails unless it reports 1.0000 beats per cycle and
``BENCH PASS``. The round trip is set with ``AXI_TRIP`` (128 by default).
``make signoff`` runs the check and its selftest as one group, and
``make test`` runs neither. The verdicts before and after the change are
listed below (before: commit 528763f, after: commit 42289bc).

==========  ===============  ================  ================  ======  ==================================
Round trip  Beats per cycle  Required before   Required after    Before  After
==========  ===============  ================  ================  ======  ==================================
126         1.0000           1.0000            1.0000            pass    pass (sign-off)
128         0.9846           1.0000            1.0000            fail    fail (``make check-axi-round-trip``)
160         0.7901           0.8000 (128/160)  0.7901 (128/162)  fail    pass (sign-off)
1 to 200    not judged       not judged        not judged        pass    pass (sign-off)
==========  ===============  ================  ================  ======  ==================================

The target's own lines were:

.. code-block:: text

   make check-axi-round-trip
   AXI ROUND TRIP FAIL: 0.9846 beats per cycle at a round trip of 128 cycles, 1.0000 required
   make check-axi-round-trip AXI_TRIP=126
   AXI ROUND TRIP PASS: 1.0000 beats per cycle at a round trip of 126 cycles
   make check-axi-round-trip-selftest
   AXI ROUND TRIP SELFTEST PASS: a round trip of 160 cycles is rejected on its rate

The current write master is the failing input that the check was seen to
reject. The selftest adds one that does not depend on the design: at 160
cycles the bench passes and the check must fail on the rate.

``signoff run --only design,bench,mutants,coverage`` on commit 42289bc passed
with the new entry. The extra bench's runs passed with no mutant on, at
1.0000 beats per cycle at 126 cycles, 0.7901 at 160 cycles and 0.6621 in the
random run under Verilator.

==================  ======================================================
Check               Result
==================  ======================================================
Coverage, lines     100% (799 of 799)
Coverage, branches  100% (311 of 311)
Mutants, all        93.3% (28 of 30, 2 proved equivalent, 1 set aside)
Mutants, control    95.0% (19 of 20, 1 proved equivalent)
==================  ======================================================

The coverage and mutant figures are the same with the design's own bench
alone. The lock, the gate-level runs and the other sign-off checks were not
run. The unit bench was not run on a netlist, and the random run's rate
differs between Icarus (0.6583) and Verilator (0.6621) because their random
draws differ. It is not judged in either.
