====================================
Shelduck-VSW interface specification
====================================

1 Ports and clocks
==================

Besides its core clock and reset, Shelduck-VSW has three functional interfaces,
each on its own edge, and a scan interface. The primitive link brings one
primitive per cycle from the setup unit, the AXI4 write master writes the coded
streams to memory in 32-byte lines, and the AXI4-Lite slave gives software the
registers, the pointer table and an interrupt. The interfaces are listed below.

=================  =====  =========  ==============================================
Interface          Edge   Clock      Function
=================  =====  =========  ==============================================
Core clock         north  clk        909 ps core clock
Core reset         west   clk        Reset of the core domain
Primitive link     west   clk        208-bit primitives under valid/ready
AXI4 write master  east   clk        One 2-beat burst of 128 bits per line
AXI4-Lite slave    north  cfg_clk    Registers, pointer table and interrupt
Scan               south  both       17 chains in the shift mode
=================  =====  =========  ==============================================

1.1 Timing budgets
------------------

Each budget is the share of the clock period used outside the block, as input
delay and as output delay, counted from the mean clock arrival at the clock's
registers. The minimum delay is 0 ps throughout. Every input is driven by a
BUFx4_ASAP7_75t_L, and every output drives the load given. The budgets are
listed below with the time left inside the block after 27 ps of setup
uncertainty.

===========================  ========  ================  ===========  ====
Ports                        Clock     Budget            Left inside  Load
===========================  ========  ================  ===========  ====
prim_*                       clk       410 ps            472 ps       4 fF
m_axi_*                      clk       455 ps            427 ps       10 fF
s_axil_*, irq                cfg_clk   730 ps            1061 ps      6 fF
rst_n                        clk       50% (454.5 ps)    427.5 ps     4 fF
cfg_rst_n                    cfg_clk   50% (909 ps)      882 ps       4 fF
scan_* in the shift mode     10 ns     30% (3 ns)        6.97 ns      4 fF
scan_* in functional mode    clk       50% (454.5 ps)    427.5 ps     4 fF
===========================  ========  ================  ===========  ====

In the functional mode ``scan_en`` is held low, so each scan input reaches
only the deselected scan input of the first flop of its chain. Its setup
checks are declared false in that mode and its hold checks stay. The flat
timing check proves on the routed netlists of both levels that every endpoint
that a scan input reaches is such a pin.

Every input and output of the primitive link and of the AXI4 write master is
registered at the port, with the exceptions below, which pass through a few
gates first.

- ``prim_valid`` and ``prim_data[207]`` reach the ready flop and the valid flop
  of the link's port register.
- ``m_axi_awready`` and ``m_axi_wready`` reach the load decisions of the AW and
  W output registers and of the address queue and line buffer behind them. A
  presented AXI transfer may not change, and a registered ready would halve the
  rate.
- ``m_axi_bvalid`` is gated with ``m_axi_bready`` ahead of its port flop.

The AXI4-Lite inputs are captured in port flops, except ``s_axil_bready`` and
``s_axil_rready``, which drop the response valid directly so that a response is
never shown for a cycle after its handshake. ``cfg_rst_n`` reaches the first
stage of its reset pipeline and also clears the AXI4-Lite access state, ready
flops and response valids directly, so that an access whose handshake falls on
the edge at which it is first sampled low gets no response (section 7.2). The
AXI4-Lite outputs and ``irq`` are flops.

2 Core clock and reset
======================

The core clock enters on the north edge beside ``cfg_clk``, and the core reset
on the west edge with the primitive link. They are listed below.

=========  ===  =====  =======  ==============================================
Port       Dir  Width  Clock    Function
=========  ===  =====  =======  ==============================================
clk        in   1      (clock)  Core clock, 909 ps
rst_n      in   1      clk      Core reset, synchronous, active low
=========  ===  =====  =======  ==============================================

3 Primitive link
================

3.1 Ports
---------

The link's ports are listed below. The primitive format is given in the
specification, section 3.

============  ===  =====  =====  ======  ====================================
Port          Dir  Width  Clock  Budget  Function
============  ===  =====  =====  ======  ====================================
prim_valid    in   1      clk    410 ps  A primitive or ``pass_end`` is
                                         offered
prim_ready    out  1      clk    410 ps  The block accepts a transfer (flop)
prim_data     in   208    clk    410 ps  Primitive, or ``pass_end`` in bit 207
============  ===  =====  =====  ======  ====================================

3.2 Transfers
-------------

A transfer takes place at a rising edge of ``clk`` at which ``prim_valid`` and
``prim_ready`` are both high. Only transfers count. The source may raise, drop
or change ``prim_valid`` and ``prim_data`` in any other cycle, and
``prim_ready`` never depends on ``prim_valid`` in the same cycle.

A transfer with ``prim_data[207]`` low carries one primitive, which is counted
in PRIM_COUNT. A transfer with ``prim_data[207]`` high carries ``pass_end``,
whose other bits are ignored and which is not counted. ``prim_ready`` is low in
the cycle after a ``pass_end`` transfer and stays low until the next START, so
no primitive of the next pass is accepted into the closing one.

``prim_ready`` is low outside a pass, while the core is in reset, and while the
flow control holds the link. It rises at the third ``clk`` edge after the
handshake of the START write. The block keeps it high while every bin codes at
most 192 bits in any 192 consecutive primitives, provided that every burst's
round trip from the AW handshake to the B handshake is at most 126 cycles and
``m_axi_awready`` and ``m_axi_wready`` are held high. Under denser coding it
falls for as long as the slot queues need, and no primitive is lost. A pass
that never receives ``pass_end`` stays busy until a core reset.

4 AXI4 write master
===================

4.1 Ports
---------

The write master has no read channels. Its ports are listed below, with the
value of each constant field.

=============  ===  =====  =====  ======  ==========================================
Port           Dir  Width  Clock  Budget  Function
=============  ===  =====  =====  ======  ==========================================
m_axi_awid     out  4      clk    455 ps  Constant 0
m_axi_awaddr   out  40     clk    455 ps  Line address, 32-byte aligned
m_axi_awlen    out  8      clk    455 ps  Constant 1 (two beats)
m_axi_awsize   out  3      clk    455 ps  Constant 4 (16 bytes per beat)
m_axi_awburst  out  2      clk    455 ps  Constant 1 (INCR)
m_axi_awcache  out  4      clk    455 ps  Constant 0011 (bufferable, modifiable)
m_axi_awprot   out  3      clk    455 ps  Constant 0
m_axi_awvalid  out  1      clk    455 ps  Address valid
m_axi_awready  in   1      clk    455 ps  Address ready
m_axi_wdata    out  128    clk    455 ps  Four words of the line
m_axi_wstrb    out  16     clk    455 ps  Byte strobes
m_axi_wlast    out  1      clk    455 ps  High on the second beat
m_axi_wvalid   out  1      clk    455 ps  Data valid
m_axi_wready   in   1      clk    455 ps  Data ready
m_axi_bid      in   4      clk    455 ps  Response ID, expected 0
m_axi_bresp    in   2      clk    455 ps  Response, expected OKAY
m_axi_bvalid   in   1      clk    455 ps  Response valid
m_axi_bready   out  1      clk    455 ps  Always high outside reset (flop)
=============  ===  =====  =====  ======  ==========================================

4.2 Bursts
----------

Each line of a bin's stream is written as one burst of two 16-byte beats at
``m_axi_awaddr`` = base + 32 x c, with the base and line count c of the bin in
the pointer table (specification, section 7.3). A burst never crosses a 4 KB
boundary. Beat 0 carries line positions 0 to 3 and beat 1 positions 4 to 7. The
word at position p lies in ``m_axi_wdata[32q + 31 : 32q]`` with q = p mod 4,
and its strobes are ``m_axi_wstrb[4q + 3 : 4q]``, all four high or all four
low.

The strobes are high for exactly the positions written in the pass
(specification, section 7.4). The first and the last line of a stream are
therefore partial, and a beat can have every strobe low. It is still sent.
Bytes whose strobe is low carry undefined data, which is whatever the buffer
row last held.

4.3 Ordering and outstanding bursts
-----------------------------------

The AW and W channels run independently, and the W beats follow the order of
the lines' AW transfers. The beats of a line can be presented before its AW
transfer, and the write data runs at most three lines ahead of the accepted
addresses, counted as the lines with a W beat presented less the AW
handshakes. Every presented transfer is held until its handshake.

At most 64 bursts are open at any time, counted as the specification, section
7.5, states. Full rate is one W beat in every cycle while lines wait to be
written. It holds for a round trip of up to 126 cycles from the AW handshake to
the B handshake, with ``m_axi_awready`` and ``m_axi_wready`` high. With a round
trip of T cycles above 126, the master sends 128 beats every T + 2 cycles.

The architecture plan's figure of full rate up to a round trip of 128 cycles is
not met. With the AW and B ports registered it cannot hold together with the
64-burst limit, because a burst holds its slot for two cycles beyond its round
trip (specification, section 7.5), and the limit is kept. The rates are
measured by the write master's own testbench, at 126 and 160 cycles in
sign-off and at 128 cycles with ``make check-axi-round-trip``, which fails at
0.9846 beats per cycle.

Lines of one bin are written in address order. Lines of different bins are
written in the order in which they are drained. The drain serves complete
lines in rotating bin order: after a line of bin b it takes the lowest bin
above b that has a complete line, or, if there is none, the lowest bin that
has one, starting from bin 0 after a core reset. While every bin has a line
waiting, consecutive bursts therefore carry consecutive bins (bin 95 is
followed by bin 0), after at most the three lines that the write master
already holds.

4.4 Responses
-------------

``m_axi_bready`` stays high outside reset, so every B response is taken at
once. Each B response counts one line in LINE_COUNT. A response with
``m_axi_bresp`` other than OKAY, or with ``m_axi_bid`` other than 0, sets
STATUS.ERROR, which stays set until CLEAR_ERROR. The line still counts, the
pointer table's line count still includes it, and nothing is retried. The pass
goes on and ends with DONE.

5 AXI4-Lite slave
=================

5.1 Ports
---------

The slave's ports are listed below. It has a 12-bit byte address and 32-bit
data.

==============  ===  =====  =======  ======  ===================================
Port            Dir  Width  Clock    Budget  Function
==============  ===  =====  =======  ======  ===================================
cfg_clk         in   1      (clock)  none    1818 ps, aligned with clk
cfg_rst_n       in   1      cfg_clk  909 ps  Configuration reset, synchronous,
                                             active low
s_axil_awaddr   in   12     cfg_clk  730 ps  Write address
s_axil_awvalid  in   1      cfg_clk  730 ps  Write address valid
s_axil_awready  out  1      cfg_clk  730 ps  Write address ready
s_axil_wdata    in   32     cfg_clk  730 ps  Write data
s_axil_wstrb    in   4      cfg_clk  730 ps  Byte strobes
s_axil_wvalid   in   1      cfg_clk  730 ps  Write data valid
s_axil_wready   out  1      cfg_clk  730 ps  Write data ready
s_axil_bresp    out  2      cfg_clk  730 ps  OKAY or SLVERR
s_axil_bvalid   out  1      cfg_clk  730 ps  Write response valid
s_axil_bready   in   1      cfg_clk  730 ps  Write response ready
s_axil_araddr   in   12     cfg_clk  730 ps  Read address
s_axil_arvalid  in   1      cfg_clk  730 ps  Read address valid
s_axil_arready  out  1      cfg_clk  730 ps  Read address ready
s_axil_rdata    out  32     cfg_clk  730 ps  Read data
s_axil_rresp    out  2      cfg_clk  730 ps  OKAY or SLVERR
s_axil_rvalid   out  1      cfg_clk  730 ps  Read data valid
s_axil_rready   in   1      cfg_clk  730 ps  Read data ready
irq             out  1      cfg_clk  730 ps  Interrupt, high level
==============  ===  =====  =======  ======  ===================================

5.2 Accesses
------------

The slave serves one write and one read at a time, independently of each
other. For a write it raises ``s_axil_awready`` and ``s_axil_wready`` together,
for one cycle, after it has seen ``s_axil_awvalid`` and ``s_axil_wvalid`` both
high, so the address and the data are accepted in the same cycle. The response
follows once the write has taken effect. For a read it raises
``s_axil_arready`` for one cycle, then presents ``s_axil_rvalid`` with the data
until ``s_axil_rready``. An access offered to an idle port outside resets is
accepted within three ``cfg_clk`` cycles. The response valid of a register
access is high at the first ``cfg_clk`` edge after the handshake, and that of a
pointer-table access by the fourth edge, because it also waits for the core's
access to the entry, a read-modify-write for a write.

Only one pointer-table access is in flight at a time. A table access holds the
window from the cycle in which its ready is high until its response valid
rises, which follows the core's table access, and not until its response
handshake. A table read is not accepted while a table write holds the window,
and a table write is not accepted while a table read holds it. When a table
write and a table read become ready in the same cycle, the write is accepted
first and the read waits until the core has finished the write's table access.
Other accesses are not held back.

The address is decoded on bits 11:2, and bits 1:0 are ignored. Write strobes
are honoured byte by byte. A read accepted after a write's response sees the
effect of that write, commands included. The responses are OKAY and SLVERR
only.

5.3 Register map
----------------

The registers are listed below. CONFIG is reset by ``cfg_rst_n``, and STATUS
and the counters by ``rst_n``. The pointer table is an SRAM that neither reset
clears, and its contents are undefined after power-up.

============  ===========  ===========  ============  ============================
Address       Register     Access       Reset         Function
============  ===========  ===========  ============  ============================
0x000         ID           RO           0x5653_5701   Constant identification
0x004         CONFIG       RW           0x0000_0001   Bin size, interrupt enable
0x008         COMMAND      WO, reads 0  0x0000_0000   Commands
0x00C         STATUS       RO           0x0000_0000   Pass state
0x010         PRIM_COUNT   RO           0x0000_0000   Primitives accepted
0x014         LINE_COUNT   RO           0x0000_0000   Lines acknowledged
0x800 + 8b    PTR_BASE(b)  RW, idle     none          Base of bin b, low part
0x804 + 8b    PTR_CTRL(b)  RW, idle     none          Base high part, line count
============  ===========  ===========  ============  ============================

The pointer-table registers exist for b from 0 to 95 (``NUM_BINS`` - 1), at
0x800 to 0xAFC. Addresses 0xB00 to 0xBFF of the table's page are unmapped.
Every field is described below. Reserved bits read 0 and ignore writes.

==========  ======  ===========  =====  ============================================
Register    Bits    Field        Reset  Function
==========  ======  ===========  =====  ============================================
CONFIG      1:0     BIN_SIZE     1      Bin shift s = 3 + BIN_SIZE (8, 16, 32 or 64
                                        pixels), latched by START
CONFIG      8       IRQ_EN       0      ``irq`` follows DONE
COMMAND     0       START        0      Write 1 to start a pass. It clears DONE,
                                        PRIM_COUNT and LINE_COUNT and leaves
                                        ERROR.
COMMAND     1       CLEAR_DONE   0      Write 1 to clear DONE
COMMAND     2       CLEAR_ERROR  0      Write 1 to clear ERROR
STATUS      0       BUSY         0      A pass is running or a START is pending
                                        (accepted but not yet taken up by the
                                        core)
STATUS      1       DONE         0      Set when a pass completes (specification,
                                        section 8, step 8), until CLEAR_DONE or
                                        START
STATUS      2       ERROR        0      Set by an AXI4 error response, until
                                        CLEAR_ERROR
PRIM_COUNT  31:0    count        0      Primitives accepted since the last START,
                                        ``pass_end`` not counted
LINE_COUNT  31:0    count        0      B responses received since the last START
PTR_BASE    31:5    base[31:5]   none   Base address of the bin's stream
PTR_BASE    4:0     zero         0      Reads 0, ignores writes
PTR_CTRL    7:0     base[39:32]  none   Base address, upper byte
PTR_CTRL    31:8    count        none   Lines written from the base (24 bits)
==========  ======  ===========  =====  ============================================

A read of PRIM_COUNT or LINE_COUNT includes every counted transfer or B
handshake made up to the second ``clk`` edge before its AR handshake, and none
made later.

A command acts when its bit is written as 1 with ``s_axil_wstrb[0]`` set, and
writing 0 has no effect. START together with CLEAR_DONE acts as START, and
START together with CLEAR_ERROR does both. The line count in PTR_CTRL advances
by one for each line the pass writes, so after DONE it has grown by the bin's
number of lines. A pointer-table write is a read-modify-write of the bin's
64-bit entry under the byte strobes.

5.4 Error responses
-------------------

The accesses that complete with SLVERR are listed below. The conditions hold
whatever the write strobes, except where a row names a strobe. Every other
access completes with OKAY, including a read of COMMAND, which returns 0, and a
write whose strobes are all low, which changes nothing.

+------------------------+----------------------------------+--------------------------+
| Access                 | Condition                        | Effect                   |
+========================+==================================+==========================+
| Read or write          | Address outside the map (0x018   | None, read data 0        |
|                        | to 0x7FC, and 0xB00 to 0xFFC)    |                          |
+------------------------+----------------------------------+--------------------------+
| Write                  | ID, STATUS, PRIM_COUNT or        | None                     |
|                        | LINE_COUNT                       |                          |
+------------------------+----------------------------------+--------------------------+
| Write of COMMAND with  | BUSY is set                      | None, the other command  |
| START set and          |                                  | bits included            |
| ``s_axil_wstrb[0]``    |                                  |                          |
+------------------------+----------------------------------+--------------------------+
| Read or write of       | BUSY is set                      | None, read data 0        |
| PTR_BASE or PTR_CTRL   |                                  |                          |
+------------------------+----------------------------------+--------------------------+
| Read or write of       | The core is in reset, or enters  | Read data 0. A write     |
| PTR_BASE or PTR_CTRL   | reset while the access is in     | leaves the entry at its  |
|                        | flight                           | old or its new value.    |
+------------------------+----------------------------------+--------------------------+

6 Interrupt
===========

``irq`` is a ``cfg_clk`` flop loaded with the AND of DONE and IRQ_EN, so it
follows them at the next ``cfg_clk`` edge. It stays high until CLEAR_DONE or
START clears DONE, or until IRQ_EN is written 0. A core reset clears DONE, and
a configuration reset clears IRQ_EN, so either brings ``irq`` low.

7 Resets at the ports
=====================

7.1 Core reset
--------------

One sampled low level of ``rst_n`` resets the core domain, and it can be held
for any number of cycles. The ports behave as listed below, with e the ``clk``
edge at which ``rst_n`` is sampled low, and e' the edge at which it is sampled
high again.

+----------------------------------------------------------------+--------------------------+
| Behaviour                                                      | From                     |
+================================================================+==========================+
| Last transfer on the link and on the AXI4 channels, lost with  | at e + 1, at the latest  |
| the pass                                                       |                          |
+----------------------------------------------------------------+--------------------------+
| ``prim_ready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and        | after e + 1              |
| ``m_axi_bready`` low, open bursts abandoned                    |                          |
+----------------------------------------------------------------+--------------------------+
| Last AXI4-Lite access accepted before the core is out of reset | at the first ``cfg_clk`` |
|                                                                | edge after e, at the     |
|                                                                | latest                   |
+----------------------------------------------------------------+--------------------------+
| Core out of reset                                              | after e' + 1             |
+----------------------------------------------------------------+--------------------------+
| ``m_axi_bready`` high, and ``m_axi_awvalid`` and               | after e' + 2             |
| ``m_axi_wvalid`` no longer held low                            |                          |
+----------------------------------------------------------------+--------------------------+
| AXI4-Lite accepts accesses again                               | at the second            |
|                                                                | ``cfg_clk`` edge after   |
|                                                                | e' + 1, at the earliest  |
+----------------------------------------------------------------+--------------------------+
| ``prim_ready`` high                                            | only after a START       |
+----------------------------------------------------------------+--------------------------+

Every AXI4-Lite access accepted before the core is out of reset completes with
a response. A register access acts on the configuration domain as usual, but a
command that reaches the core at or after e is discarded, and its write
completes with the response that section 5.4 gives. A pointer-table access
that has not finished by e ends as section 5.4 states. An access offered
later is held by the master and accepted after the reset. The core reset clears
STATUS, PRIM_COUNT and LINE_COUNT, and it leaves CONFIG, the pointer table and
the configuration domain as they were.

7.2 Configuration reset
-----------------------

One sampled low level of ``cfg_rst_n`` resets the configuration domain. The
ports behave as listed below, with e the ``cfg_clk`` edge at which
``cfg_rst_n`` is sampled low, and e' the edge at which it is sampled high
again.

+----------------------------------------------------------------+--------------------------+
| Behaviour                                                      | From                     |
+================================================================+==========================+
| Last access accepted, then abandoned                           | at e, at the latest      |
+----------------------------------------------------------------+--------------------------+
| ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,     | after e                  |
| ``s_axil_bvalid`` and ``s_axil_rvalid`` low, accesses in       |                          |
| flight abandoned without a response                            |                          |
+----------------------------------------------------------------+--------------------------+
| CONFIG and ``irq`` at their reset values                       | after e + 2              |
+----------------------------------------------------------------+--------------------------+
| First access accepted, if the core is out of reset             | at e' + 3 at the         |
|                                                                | earliest                 |
+----------------------------------------------------------------+--------------------------+

A configuration reset does not touch the primitive link or the write master. A
running pass goes on with its latched bin size, and STATUS and the counters
keep their values, so DONE can be read after the reset. A pointer-table write
that the reset abandons leaves the entry at its old or its new value.

7.3 Known outputs
-----------------

Once both resets have acted, ``prim_ready``, ``m_axi_awvalid``,
``m_axi_wvalid``, ``m_axi_bready``, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq`` are never
unknown. Every other output carries meaning only while its valid is high.

8 Scan
======

The scan ports are listed below. The chains are described in the
specification, section 12.

=========  ===  =====  ==================  ===========  ===========================
Port       Dir  Width  Clock               Budget       Function
=========  ===  =====  ==================  ===========  ===========================
scan_en    in   1      both                30% (shift)  Shift enable, also opens
                                                        every clock gate
scan_in    in   17     clk (0 to 15),      30% (shift)  Chain inputs
                       cfg_clk (16)
scan_out   out  17     clk (0 to 15),      30% (shift)  Chain outputs
                       cfg_clk (16)
=========  ===  =====  ==================  ===========  ===========================

In the shift mode both clocks run at 10 ns. ``scan_en`` is held low in the
functional mode.

9 Contention
============

The places where two requests can meet on one address or resource are listed
below with their outcome.

+----------------------------+------------------------------------------------------+
| Case                       | Outcome                                              |
+============================+======================================================+
| Two tiles on one bank      | The merge grants the bank to one tile in a cycle,    |
|                            | and each tile gets at most one bank in a cycle. A    |
|                            | request that is not granted is made again, each bin  |
|                            | requesting at most once every four cycles. The order |
|                            | between tiles, and between bins of one tile, is      |
|                            | free, and every bin's words reach the buffer in      |
|                            | stream order.                                        |
+----------------------------+------------------------------------------------------+
| A bin's word against its   | They never meet. After position 7 a bin sends        |
| line's drain               | nothing until its line has been read, so a row is    |
|                            | never written while its drain is pending.            |
+----------------------------+------------------------------------------------------+
| A line completing while    | The drain takes pending lines in rotating bin order, |
| others wait for AXI        | and the write master sends them in the order in      |
|                            | which they are drained (section 4.3). Each bin has   |
|                            | at most one line waiting, and its next words wait in |
|                            | its slot queue. The link is held only if a slot      |
|                            | queue fills.                                         |
+----------------------------+------------------------------------------------------+
| Pointer-table access       | SLVERR, no change and read data 0. The pass is not   |
| during a pass              | disturbed.                                           |
+----------------------------+------------------------------------------------------+
| Pointer-table read in the  | A read whose request reaches the core before the     |
| cycle of a START           | START is served with OKAY and the entry. One that    |
|                            | reaches it in the same cycle or later gets SLVERR    |
|                            | and 0. Which comes first is free. A pointer-table    |
|                            | write cannot meet a START, because the port holds    |
|                            | one write at a time.                                 |
+----------------------------+------------------------------------------------------+
| START while busy           | SLVERR and no effect. The running pass goes on.      |
+----------------------------+------------------------------------------------------+
| DONE or ERROR set in the   | The set wins, so no event is lost.                   |
| cycle its clear acts       |                                                      |
+----------------------------+------------------------------------------------------+
| AXI4-Lite write and read   | Served independently. A read of a register that the  |
| in the same cycle          | write changes returns the old or the new value, and  |
|                            | the order is free. Two pointer-table accesses are    |
|                            | served one at a time, the write first when both      |
|                            | become ready in the same cycle (section 5.2).        |
+----------------------------+------------------------------------------------------+
| Core reset in mid-burst    | Open bursts are abandoned, and the fabric's port,    |
|                            | reset with ``rst_n``, drops the partial burst. The   |
|                            | line may be written in part or not at all, and the   |
|                            | bin's line count may or may not include it. Software |
|                            | programs the pointer table again before the next     |
|                            | pass.                                                |
+----------------------------+------------------------------------------------------+
| Commands around a core     | A command that the core has not taken up when it     |
| reset                      | enters reset is discarded, and no command acts after |
|                            | the reset, whatever was written before. A            |
|                            | pointer-table access in flight ends with SLVERR      |
|                            | (section 5.4).                                       |
+----------------------------+------------------------------------------------------+
| Commands around a          | A command taken up by the core stands, so a START    |
| configuration reset        | that has received its response starts its pass. A    |
|                            | command whose write the reset abandons may be lost.  |
|                            | The reset itself creates no command.                 |
+----------------------------+------------------------------------------------------+
| ``pass_end`` with the next | ``prim_ready`` is low in the following cycle, and    |
| primitive waiting          | nothing is accepted until the next START.            |
+----------------------------+------------------------------------------------------+
| CONFIG written during a    | Accepted. The pass keeps the bin size latched at its |
| pass                       | START, and IRQ_EN acts at once.                      |
+----------------------------+------------------------------------------------------+

10 Integration
==============

The block relies on the following integration rules.

1. The fabric's AXI4 slave port is in the core reset domain and must be reset
   together with ``rst_n``.
2. The AXI4-Lite master must be reset together with ``cfg_rst_n``, because a
   configuration reset abandons accesses in flight without a response.
3. ``cfg_clk`` is derived from ``clk`` at 2:1, with its rising edges aligned to
   every second rising edge of ``clk`` at the block's pins. Every crossing is
   timed as a synchronous path, so an offset between the clocks at the pins is
   lost from those paths' slack.
4. The fabric port sees constant AWID 0, AWLEN 1, AWSIZE 4, AWBURST INCR,
   AWCACHE 0011 and AWPROT 0. It ties AWLOCK, AWQOS and AWREGION to 0 and ties
   off its read channels, which the block does not have.
5. ``rst_n`` and ``cfg_rst_n`` are synchronous to their own clocks, within the
   budgets of section 1.1. Either can be asserted alone or both together.
6. ``scan_en`` is held low in the functional mode.
7. The setup unit ends every pass with a ``pass_end`` transfer.
8. Software programs the pointer table and CONFIG while no pass runs, keeps each
   stream within the 40-bit address space and 2^24 lines, and programs the table
   again after a core reset that interrupted a pass. A line count never wraps:
   the count plus the lines of every pass that continues from the entry stays at
   or below 0xFFFFFF, and every line address stays below 2^40.
9. The fabric's AXI4 slave port stays in reset through edge e + 1 of a core
   reset. A write valid can rise at e itself and falls only after e + 1, so a
   fabric that left reset after a single low cycle of ``rst_n`` could see a
   valid withdrawn without a handshake. With ``rst_n`` low for two cycles or
   more, resetting the fabric with ``rst_n`` meets this rule.
10. A primitive offered at edge e + 1 of a core reset is accepted and lost with
    the pass, since ``prim_ready`` falls only after e + 1. The setup unit, in
    the core reset domain, offers none then.
