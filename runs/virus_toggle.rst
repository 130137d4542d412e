==================
Virus toggle run
==================

The specification asks that the virus run toggle each flop at least 1.5 times
as often as the sustained workload. ``make check-toggle`` builds the sign-off
bench with toggle coverage on the flops alone (every bit assigned in an
``always_ff`` block) and counts value changes over each run's steady window,
2,801 cycles of the workload and 1,801 of the virus (commit 497f309).

The result is a miss:

=========================  ==========  ========  ======  =====
Unit group                 Flop bits   Workload  Virus   Ratio
=========================  ==========  ========  ======  =====
Edge units                 12,584      0.2979    0.4078  1.37
Encoders                   6,816       0.0816    0.0865  1.06
Slot queues                37,192      0.0076    0.0078  1.03
Write path                 2,399       0.1066    0.1114  1.05
Others                     1,335       0.2121    0.3892  1.84
Whole design               60,326      0.0850    0.1127  1.33
=========================  ==========  ========  ======  =====

The slot queues hold 62% of the flop bits. Their entries change only when a
word is pushed, and both runs code just under one bit per bin per primitive
(0.95 and 0.97), so both push words at nearly the same rate. The encoders and
the write path follow the coded density in the same way. Only the edge units
and the broadcast and port registers gain from the virus's random fields. A
denser virus is bounded by the AXI port (four words per cycle, 1.33 bits per
bin per primitive at 96 bins) and by the requirement that it run at full
rate. The miss stands in ``signoff/pending`` and is the next work on the
virus.

An earlier count reported 1.53 and passed. It was wrong: Verilator's toggle
count for signals wider than 64 bits adds the changes of one 32-bit word to
the bits above it, which over-counted the 208-bit link port register about
3.8 times. The check now compiles against a corrected copy of that header,
and the link register's rate then equals the bit changes between consecutive
primitives of the case files (0.2659 and 0.4930).
