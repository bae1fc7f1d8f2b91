Interface
=========

liskeard-vd has five port groups: the equalizer input, the PCS output, clocks
and resets, an AXI4-Lite register port and the scan port. Decoding rules and
stream control are in :doc:`specification`. Time is counted in rising
core_clk edges, and every axi_clk edge is also a core_clk edge.

Ports
-----

=============== ===== ====== ========== ==================================================
port            dir   width  clock      function
=============== ===== ====== ========== ==================================================
core_clk        in    1                 core clock, 851 ps (800 ps in the 1.25 GHz grade)
axi_clk         in    1                 register clock, 1702 ps (1600 ps), rising on alternate core edges
core_rst_n      in    1      async      core reset, active low
axi_rst_n       in    1      async      register reset, active low
eq_valid        in    1      core_clk   eq_sample holds two symbols
eq_sample       in    64     core_clk   pair p of symbol s in bits [8(2p+s)+7 : 8(2p+s)],
                                        symbol 0 the earlier step
pcs_valid       out   1      core_clk   pcs_symbol holds two decoded symbols
pcs_symbol      out   22     core_clk   earlier symbol in [10:0], later in [21:11]
s_axi_awvalid   in    1      axi_clk    write address valid
s_axi_awready   out   1      axi_clk    write address ready
s_axi_awaddr    in    12     axi_clk    write byte address
s_axi_wvalid    in    1      axi_clk    write data valid
s_axi_wready    out   1      axi_clk    write data ready
s_axi_wdata     in    32     axi_clk    write data
s_axi_bvalid    out   1      axi_clk    write response valid
s_axi_bready    in    1      axi_clk    write response ready
s_axi_bresp     out   2      axi_clk    write response
s_axi_arvalid   in    1      axi_clk    read address valid
s_axi_arready   out   1      axi_clk    read address ready
s_axi_araddr    in    12     axi_clk    read byte address
s_axi_rvalid    out   1      axi_clk    read data valid
s_axi_rready    in    1      axi_clk    read data ready
s_axi_rdata     out   32     axi_clk    read data
s_axi_rresp     out   2      axi_clk    read response
scan_en         in    1      static     scan shift enable, 0 in functional mode
scan_in         in    8      core_clk   scan chain inputs, chain 7 on axi_clk
scan_out        out   8      core_clk   scan chain outputs, chain 7 on axi_clk
=============== ===== ====== ========== ==================================================

The AXI4-Lite port has no WSTRB, AWPROT or ARPROT. Every write writes a whole
register, so the interconnect must not issue partial writes to this block.

Equalizer and PCS
-----------------

eq_valid is sampled at every core edge. While a stream is active, each
sampled cycle with eq_valid high gives the next two steps. Gaps of any length
are allowed, and the decoder never stalls the equalizer. pcs_valid is high in
each cycle that carries two decoded symbols. Output blocks follow the rule in
:doc:`specification`, so pcs_valid can be low between blocks, and a block
whose convergence steps have not arrived waits for more input.

AXI4-Lite behaviour
-------------------

The port serves one transfer at a time. It takes a transfer at each axi edge
at which it is idle, from the edge after the previous response was accepted:
the write if AWVALID and WVALID are both high, else the read if ARVALID is
high. A write is acknowledged with AWREADY and WREADY together for one cycle,
and its response follows on the B channel. A read is acknowledged with
ARREADY, and its data and response follow on the R channel. A read returns a
core-domain register's value at one core edge between its address handshake
and the edge that raises RVALID, and sees the effect of every write whose
handshake came before its own. Address bits [1:0] are ignored.

Responses are OKAY (0), SLVERR (2) for a core-domain register while the core
reset is active, and DECERR (3) for an address that holds no register. A
SLVERR or DECERR read returns zero, and such a write changes nothing.

While the synchronized AXI reset is active, AWREADY, WREADY, ARREADY, BVALID
and RVALID are low and no transfer is taken. A transfer in progress when the
AXI reset is asserted is dropped. A write whose AWVALID and WVALID were both
high at an axi edge before the synchronized AXI reset became active may take
effect, even when its handshake or response is dropped. After axi_rst_n rises
the first transfer is taken as soon as both sides' handshakes allow, and the
registers hold their reset values.

The core reset is active for the AXI port at each edge from T + 3, where
core_rst_n falls before edge T, through T' + 2, where it rises before edge
T'. A transfer whose address handshake completes at an edge in that interval
and addresses a core-domain register gets SLVERR. A transfer that completes
its address handshake at T' + 3 or later is served normally and reads the
reset values.

Register map
------------

All registers are 32 bits at word addresses. d is a decoder index from 0 to
DECODERS - 1. Unused bits read 0 and ignore writes. No read changes a
register. A write to an RO register is answered OKAY and changes nothing, and
a write of any value to MARGIN clears it.

======== ============== ====== ======= ======= =====================================================
address  name           access domain  reset   fields
======== ============== ====== ======= ======= =====================================================
0x000    ID             RO     AXI     const   [3:0] DECODERS, [15:8] BLOCK_STEPS,
                                               [23:16] REVISION
0x004    CONTROL        RW     AXI     0       [0] ENABLE, [1] MARGIN_CLEAR (write 1: clear
                                               MARGIN of every decoder; reads 0)
0x008    CLOCK_GATE     RW     AXI     0       [d] gate decoder d's clock while it is idle
0x00C    PARITY_STATUS  RW1C   core    0       [d] a parity error was read from decoder d
0x010    PARITY_INJECT  RW     core    0       [d] write 1: invert bit 44 of decoder d's next
                                               reverse-memory word; reads 1 until that word
                                               is written; a write of 0 changes nothing
0x100+   SYMBOL_COUNT   RO     core    0       symbols sent to the PCS from decoder d's blocks
0x10*d                                         since the core reset, modulo 2\ :sup:`32`
0x104+   MARGIN         RW     core    0       [6:0] largest path-metric spread of decoder d
0x10*d                                         since the last clear
======== ============== ====== ======= ======= =====================================================

Every other address, including the per-decoder addresses of decoders that
do not exist, answers DECERR.

Register rules
~~~~~~~~~~~~~~

- ENABLE starts and stops streams as in :doc:`specification`. Setting it
  while it is set, or clearing it while it is clear, has no effect.
- A write to CLOCK_GATE changes power only. Nothing seen at the ports or in
  other registers depends on it.
- SYMBOL_COUNT of decoder d counts four at each reverse-memory word that the
  merge reads from decoder d, block n counting for decoder n mod DECODERS.
  The counter runs freely and wraps modulo 2\ :sup:`32`, and only the core
  reset clears it. Once output has stopped, the counts add up to the symbols
  sent since the core reset. Software takes the symbols sent between two
  reads as the difference of the two values modulo 2\ :sup:`32`.
- MARGIN of decoder d holds the largest step spread (see
  :doc:`specification`) over the steps that decoder d has taken since the last
  clear, which is a write to MARGIN, a write to CONTROL with MARGIN_CLEAR
  set, or the core reset. Once the input has stopped, these are all accepted
  steps of every window that the decoder has started, which is once its first
  step has been accepted, except that window 0 of a stream is started only
  once step 24 of the stream has arrived. A flush drops the accepted steps
  that the decoder has not yet taken, and MARGIN leaves them out. MARGIN never
  exceeds 48 (the specification derives the bound), and after a clear it
  reads 0 until the decoder's next step.
- Writes to PARITY_STATUS, PARITY_INJECT and MARGIN, and a write to CONTROL
  with MARGIN_CLEAR set, reach the core as a command of exactly one core
  cycle, however long the AXI transfer lasts.
- MARGIN_CLEAR: a write to CONTROL with bit 1 set clears MARGIN of every
  decoder in one and the same core cycle, the command's. Bit 0 of the same
  write is ENABLE, with its rules unchanged. A write with bit 1 clear clears
  nothing, and bit 1 reads 0. While the core reset is active the write is
  answered OKAY, as CONTROL is an AXI-domain register, and the clear adds
  nothing to the reset, which holds MARGIN at 0.
- REVISION (ID[23:16]) holds the release of the function as two hexadecimal
  digits, major and minor: 0x13 for the function of release 1.3, and 0 in
  releases 1.0 to 1.2. It names the function, not the layout or the speed
  grade, so both grades of the 1.3 function (1.175 GHz and 1.25 GHz) read
  0x13, and a layout built again for another clock keeps every port's cycle
  behaviour and the same value. Software tells the grades apart by the
  chip's own identification. A later release that changes the function by
  metal alone sets REVISION to its own number by the same kind of edit as
  release 1.3: a bit that turns to 1 gets the ID read select ORed into the
  input of its read-data register by a spare cell, and a bit that turns to 0
  has that spare's input returned to its pool tie. A release that changes the
  function and is synthesized again sets it in the RTL.
- A write that clears ENABLE stops the merge before the flush, so every
  reverse-memory word that was read, and counted, reaches the PCS.

Requests that meet
~~~~~~~~~~~~~~~~~~

========================================== ============================================
case                                       outcome
========================================== ============================================
write and read waiting in the same cycle   at an axi edge at which the port is idle,
                                           the write is taken if AWVALID and WVALID
                                           are both high, else the read, and the
                                           other waits for a later idle edge
write to SYMBOL_COUNT in the core cycle    the count is kept, and the write changes
of a count                                 nothing
read of SYMBOL_COUNT in the core cycle of  the read returns the value before or after
a count                                    the count, which of the two is free, and
                                           the count is kept
write to MARGIN and a step in the same     the step wins: MARGIN reads that step's
core cycle                                 spread
MARGIN_CLEAR and a step of decoder d in    the step wins for decoder d: its MARGIN
the same core cycle                        reads that step's spread, and every other
                                           decoder's is cleared
MARGIN_CLEAR and a change of ENABLE in     both take effect: ENABLE by its rules and
one write                                  the clear in the command's core cycle
read of MARGIN in the core cycle of a      the read returns the value before or after
step                                       the step, which of the two is free, and
                                           the step is kept
clear of a PARITY_STATUS bit and a new     the new error wins: the bit stays set
parity error in the same core cycle
PARITY_INJECT while an injection is armed  one injection stays armed
reverse-memory write in the cycle of the   the injection applies to the next write,
PARITY_INJECT command                      not the one in that cycle
========================================== ============================================

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 removes the read side effects of the per-decoder registers. The
ports, the other registers, the responses and the reset and flush rules are
as in release 1.0.

============== ================================== ==================================
register       release 1.0                        release 1.1
============== ================================== ==================================
SYMBOL_COUNT   RC: cleared by a read and by a     RO: counts from the core reset and
               write, so that successive reads    wraps modulo 2\ :sup:`32`, and a
               add up to the symbols sent         write is answered OKAY and
                                                  changes nothing
MARGIN         RC: cleared by a read and by a     RW: a read changes nothing, and a
               write                              write of any value clears it
============== ================================== ==================================

In release 1.0 a clear of SYMBOL_COUNT in the core cycle of a count left the
counter at 4, and a read in that cycle returned the count in this read or the
next. A step in the cycle of a MARGIN clear wins in both releases.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds a clear of every decoder's MARGIN in one core cycle, so
that all eight measure their path-metric spread over the same interval, and
the layout's revision in ID. It is a change of metal alone, built from the
spare cells of release 1.2. The ports, pins, outline, the other registers
and fields, the responses, and the reset, flush and throughput rules are as
in release 1.2.

============== ================================== ==================================
field          release 1.2                        release 1.3
============== ================================== ==================================
CONTROL[1]     reads 0 and ignores writes         MARGIN_CLEAR: a write of 1 clears
                                                  MARGIN of every decoder in one
                                                  core cycle; reads 0
ID[23:16]      reads 0                            REVISION: reads 0x13
============== ================================== ==================================

A write to CONTROL in release 1.2 ignores bit 1, so software written for
release 1.2 that writes CONTROL with bit 1 clear sees no change.

Pin order
---------

The north edge carries the equalizer pins in the equalizer's order and then
the PCS pins in the PCS's order, west to east. The west edge carries the
clocks, the resets and the AXI4-Lite port in its northern 80%. The south edge
carries the scan port. The east edge has no pins. The files in
``flow/pins/`` give the order of each edge, one port bit a line, and the
floorplan reads them.

======== ======================================================================
edge     order, west to east or north to south
======== ======================================================================
north    eq_valid, eq_sample[0] to eq_sample[63], pcs_valid, pcs_symbol[0] to
         pcs_symbol[21]
west     core_clk, core_rst_n, axi_clk, axi_rst_n, then the AXI4-Lite write
         address, write data, write response, read address and read data
         channels
south    scan_en, then scan_in[i] and scan_out[i] for i from 0 to 7
======== ======================================================================
