liskeard-vd specification
=========================

liskeard-vd decodes the 4D 8-state trellis code of one port of a 25 Gb/s
twisted-pair PHY in its low-latency mode. The equalizer delivers two 4D
symbols per core cycle, each made of four pairs of 8-bit soft samples, and
the block returns two decoded 11-bit symbols per cycle to the PCS. The core
clock is 1.175 GHz (851 ps), so each pair carries 2.35 GBd. A second speed
grade of the same function runs at 1.25 GHz (800 ps, 2.5 GBd a pair); every
rule below holds for both, and the clock periods are the only difference.
The block has no backpressure and sustains two symbols per cycle.

The decoder is a block-parallel sliding-window Viterbi decoder. The stream is
cut into blocks, each block is decoded in its own window by one of DECODERS
identical decoders, and an output merge restores symbol order. Ports and
registers are specified in :doc:`interface`, the physical plan in
:doc:`floorplan`, and integration requirements in :doc:`integration`.

Everything in this document is normative. The reference model
(``model/vd_model_pkg.sv``) implements the decoding rules below and the RTL
matches it bit for bit.

Code
----

Levels and samples
~~~~~~~~~~~~~~~~~~

Each pair carries one PAM-8 level from -7 to +7 in odd steps. A sample is an
8-bit two's complement number at 16 times the level, so the ideal samples are
-112, -80, ..., +112.

The levels split into two 1D subsets that alternate along the levels:

====== ============================ ======================================
subset levels                        point index 0 to 3
====== ============================ ======================================
A      -7, -3, +1, +5               -7 is 0, -3 is 1, +1 is 2, +5 is 3
B      -5, -1, +3, +7               -5 is 0, -1 is 1, +3 is 2, +7 is 3
====== ============================ ======================================

Adjacent A and B points are 32 apart in sample units, and points of one
subset are 64 apart.

4D subsets
~~~~~~~~~~

A combination assigns subset A (0) or B (1) to each of the four pairs,
``c = (c0, c1, c2, c3)``. The 4D subset D\ :sub:`s`, with the 3-bit label
``s = (s2, s1, s0)``, is the union of the two combinations

``c(s, b) = (b, b ^ s2, b ^ s1, b ^ s0 ^ s1 ^ s2)``, for b = 0 and b = 1.

b is the combination bit. It equals the subset of pair 0.

===== ============ ===== ============
label combinations label combinations
===== ============ ===== ============
D0    AAAA, BBBB   D4    ABAB, BABA
D1    AAAB, BBBA   D5    ABAA, BABB
D2    AABB, BBAA   D6    ABBA, BAAB
D3    AABA, BBAB   D7    ABBB, BAAA
===== ============ ===== ============

Two even subsets (s0 = 0) differ in at least two pairs for every choice of
their combination bits, and so do two odd subsets. An even and an odd subset
can differ in one pair.

Encoder
~~~~~~~

The transmitter's systematic feedback encoder has the state
``x = (x2, x1, x0)``. It takes data bits u1 and u2 and sends the subset

``s2 = u2, s1 = u1, s0 = x0``

then moves to the next state

``x2' = x0, x1' = x2 ^ u1, x0' = x1 ^ u2``.

All branches leaving one state belong to one family (even or odd), and so do
all branches entering one state. Every state is reachable from every state in
two steps. The free distance is four pair differences, which is 4 x 32\ :sup:`2`
in squared Euclidean terms, against one pair difference without coding. The
encoder's state at a stream start is not known to the decoder.

Symbol layout
~~~~~~~~~~~~~

A decoded or sent symbol has 11 bits:

========= =====================================================
bits      content
========= =====================================================
[0]       u1 (= s1)
[1]       u2 (= s2)
[2]       combination bit b
[4:3]     point index of pair 0, in the subset c0
[6:5]     point index of pair 1, in the subset c1
[8:7]     point index of pair 2, in the subset c2
[10:9]    point index of pair 3, in the subset c3
========= =====================================================

The transmitted sample of pair i is 16 x (-7 + 4k) for subset A and
16 x (-5 + 4k) for subset B, where k is the pair's point index.

Decoding rules
--------------

Steps and blocks
~~~~~~~~~~~~~~~~

A stream starts as described under `Stream control`_. The step index t counts
symbols from the stream start, the first symbol of the first accepted
eq_valid cycle being step 0 and its second symbol step 1. BLOCK_STEPS is
written B below.

Block n holds steps nB to nB + B - 1. Window n holds the steps from
max(0, nB - 24) to nB + B + 23: 24 acquisition steps, the block and 24
convergence steps. Window 0 has no acquisition steps. Window n is decoded by
decoder n mod DECODERS.

Branch metrics
~~~~~~~~~~~~~~

For a sample y, the nearest points are

``a(y) = min(80, max(-112, -112 + 64 * floor((y + 144) / 64)))``

``b(y) = min(112, max(-80, -80 + 64 * floor((y + 112) / 64)))``

so a sample midway between two points of a subset goes to the upper one. The
pair metrics are halved distances, rounded down:

``mA(y) = floor(|y - a(y)| / 2)``, ``mB(y) = floor(|y - b(y)| / 2)``

Both lie in 0 to 24. The metric of a combination is the sum of the pair
metrics of its subsets over the four pairs of one step (0 to 96), and the
branch metric BM(s) of subset s is the smaller of the metrics of its two
combinations.

Path metrics
~~~~~~~~~~~~

Path metrics are 8-bit unsigned numbers taken modulo 256. Before the first
step of every window, including window 0, all eight path metrics are 0.

For state j, branch k (0 to 3) comes from the predecessor

``p(j, k) = 2k + (j >> 2)``

with the subset

``s(j, k) = ((j[0] ^ k[0]) << 2) | ((j[1] ^ k[1]) << 1) | j[2]``.

The candidates are ``cand(k) = (pm[p(j, k)] + BM(s(j, k))) mod 256``. One
metric a is less than b when ``(a - b) mod 256`` is 128 or more, which is a
signed 8-bit compare of the difference. The winner is the lowest k whose
candidate no other candidate is less than. The new path metric is the
winner's candidate and the decision of state j is k, as two bits. A step's 16
decision bits hold state j's decision in bits [2j+1:2j].

Metric bound
~~~~~~~~~~~~

Adjacent A and B points lie 32 apart, so ``|mA(y) - mB(y)| <= 16``. Every
subset has a combination within two pair differences of the best combination
of a step, so the eight branch metrics of a step lie within 32 of each
other. Every state is reachable from any state in two steps, so the path
metrics of a step lie within 2 x 32 = 64 of the smallest two steps earlier
plus both steps' smallest branch metrics, and within 64 of each other.
Compared candidates then differ by at most 64 + 32 = 96, below the 128 that
the modulo compare resolves. Unhalved distances would give a spread of 128
and wrong decisions on a noiseless stream. The RTL asserts the bound in every
step, and the margin monitor reports the spread seen.

The spread of a step is the largest ``(pm[j] - pm[m]) mod 256`` over the
states j, where m is the state with the least path metric after the step.

The bound of 64 is not reached. Write D for the 8 x 8 bounds on
``pm[j] - pm[i]``, which are zero before a window's first step. A step from
metrics within D gives new bounds directly, because ``pm'[i]`` equals one of
its candidates and ``pm'[j]`` is at most each of its own, and taking the
largest over every branch-metric vector that four samples can give keeps the
bounds valid for any input. Only ``mB - mA`` of each pair changes the
differences of the branch metrics, so 33 values a pair and 504,897 vectors
cover every input. Taken from zero, the bounds settle after seven steps and
every later step keeps them. They are 32 between two states of one half
(states 0 to 3, or 4 to 7) and 48 between the halves, so the spread of any
input is at most 48 and compared candidates differ by at most 80. Over the
first six steps of a window the spread is at most 32. A noiseless D0 stream
with every sample at -16 reaches 48 at the seventh step of every window, and
no input reaches it sooner. The search is ``tests/cases/spread_bound.py``.
The bench run ``test=margin`` sends this stream at the start of every window
and expects MARGIN to read 48 on every decoder.

Traceback and re-slice
~~~~~~~~~~~~~~~~~~~~~~

After the window's last step, traceback starts from the state with the least
path metric, ties going to the lowest state index. From state j after step t
with decision k, the subset of step t is s(j, k) and the state before step t
is p(j, k). Traceback yields the subsets of the block's steps.

For a block step with subset s and samples y0 to y3, the re-slice computes
the metrics M0 and M1 of the combinations c(s, 0) and c(s, 1). The
combination bit b is 1 when M1 < M0, else 0. For each pair i, the point index
in the subset c_i is ``min(3, max(0, floor((y + 144) / 64)))`` for A and
``min(3, max(0, floor((y + 112) / 64)))`` for B. The decoded symbol is then
assembled as in `Symbol layout`_.

Correcting radius
~~~~~~~~~~~~~~~~~

Write n for the noise on a sample. For a trellis path that differs from the
sent one in the subsets of k pairs, the halved metrics favour the sent path by
at least ``(31k - 2S) / 2``, where S is the sum of ``|n|`` over those pairs.
Two cases follow.

- With ``|n| <= 15`` on every sample, every decoded symbol equals the sent
  one, from step 0 of every stream.
- A single noise burst of total ``|n|`` at most 61, with no sample above
  31 and no other noise, is corrected wherever every competing path differs
  in four or more pairs. The cap on one sample comes from the point bits,
  which the code does not protect: points of one subset lie 64 apart. Away
  from a stream start this is the free distance. From a stream start with
  equal path metrics, a path that starts in another state differs in fewer
  pairs up to step 8, and in four or more from there on. So L = 9: the first
  nine symbols of each stream are checked against the model only.

The bound L was computed by a search over all pairs of trellis paths that
start in different states (``tests/cases/start_distance.py``).

Output
~~~~~~

Block n is complete when step nB + B + 23 has been accepted, and is then
decoded and sent. Blocks leave in order, each in step order, two symbols per
cycle with the earlier one in pcs_symbol[10:0]. The last block of a stream
therefore leaves only when 24 more steps have arrived. The ACS takes the
first step of window 0 only once step 24 of the stream has arrived, so that
block 0 is ready as long after its last step as the blocks that follow it.
Latency is not specified beyond these rules. In a sustained stream pcs_valid
is high in every cycle from the first cycle of block 0 on.

Stream control
--------------

Time below is counted in rising core_clk edges. Every axi_clk edge is also a
core_clk edge.

A stream is active while the synchronized core reset is inactive and the
ENABLE bit (see :doc:`interface`) is set. An eq_valid cycle is accepted when
the stream is active at the core edge that samples it.

- Enable. A write that sets ENABLE and completes its write handshake at edge T
  makes the stream active for eq_valid sampled at T + 3 and later, and the
  first such accepted cycle is step 0.
- Disable. A write that clears ENABLE and completes its write handshake at
  edge T makes eq_valid sampled at T + 3 and later ignored. The core units are
  flushed, and symbols not yet sent are dropped. pcs_valid can be low from
  edge T + 1, and is low in every cycle that begins at edge T + 3 or later,
  until a new stream sends. Counters, margin monitors and parity status keep
  their values.
- Core reset. core_rst_n is asynchronous at the pin and passes a two-stage
  synchronizer. If it falls before edge T, pcs_valid is low in every cycle
  that begins at T + 3 or later, the core units are idle and the counters,
  margin monitors and parity status read zero afterwards. If it rises before
  edge T, eq_valid sampled at T + 3 and later is accepted (when ENABLE is set),
  and the first accepted cycle is step 0. The AXI registers keep their values.
- AXI reset. axi_rst_n passes a two-stage synchronizer on axi_clk. While it
  is active, the AXI-domain registers (CONTROL and CLOCK_GATE) return to
  their reset values and the AXI port accepts no transfer. If axi_rst_n falls
  before axi edge A, decoding is disabled as by a write that clears ENABLE at
  edge A + 6. The core-domain registers (SYMBOL_COUNT, MARGIN, PARITY_STATUS
  and PARITY_INJECT) keep their values.

Between two streams the decoder holds no state: a new stream decodes exactly
as if the block had just left reset.

Sizing
------

DECODERS is the sizing parameter, accepted from 3 to 8. BLOCK_STEPS is the
smallest multiple of 4, and at least 24, with
DECODERS x BLOCK_STEPS >= 2 x (BLOCK_STEPS + 48), so that the decoders
together take two steps per cycle at one step per decoder per cycle.

========================= ==== ==== ==== ==== ==== ====
DECODERS                  3    4    5    6    7    8
========================= ==== ==== ==== ==== ==== ====
BLOCK_STEPS               96   48   32   24   24   24
window steps              144  96   80   72   72   72
cycles between windows    144  96   80   72   84   96
ring words a window       72   48   40   36   36   36
ring base advance         60   36   28   24   24   24
live ring words, at most  120  84   68   60   60   60
survivor words a window   36   24   20   18   18   18
reverse words a block     24   12   8    6    6    6
========================= ==== ==== ==== ==== ==== ====

Below 24 block steps a window would reach into a fourth block, but each
block is written only to three decoders, so BLOCK_STEPS never goes below 24.

The block is built at DECODERS = 8, the largest accepted size. The first
plan's 77,000 cells and 18 macros were estimates for six decoders. The first
synthesis gave 49,807 cells at eight decoders (about 5,900 a decoder), with
24 macros, and the specification's cell bound of 100,000 is twice that
count.

Memories
--------

Each decoder has three memories, each a 1R1W macro behind a wrapper. None is
read in the cycle in which the same word is written, since the macros do not
define that case.

The ring (128 x 64) holds the decoder's windows as sample words, two steps a
word in the layout of eq_sample. A window's first words overwrite the
previous window's convergence words, so the base advances by B/2 + 12 words a
window. The live words are a window's words and the block words of the
previous window, which stay until their re-slice, at most
(B/2 + 24) + B/2 + 12 - 12 = B + 24 words, 120 at 3 decoders. The ACS reads
the previous window's convergence words before the next window's
acquisition words replace them, because the next window's acquisition
arrives with its block's predecessor, one block after those convergence
steps. The RTL asserts this on every write.

The survivor memory (64 x 64) is a circular buffer of 256 steps, four steps a
word, one 16-bit lane written a cycle by the write mask. Traceback of a
window reads its convergence and block words while the next window writes
new steps. The window's first block step is overwritten 256 - (B + 24) steps
after the window ends, at least 136 cycles, and traceback reaches it within
B + 12 cycles.

The reverse memory (32 x 46) holds one decoded block, four symbols a word
with two even-parity bits:

========= =====================================================
bits      content
========= =====================================================
[10:0]    symbol 4w (earliest)
[21:11]   symbol 4w + 1
[32:22]   symbol 4w + 2
[43:33]   symbol 4w + 3
[44]      even parity over [21:0]
[45]      even parity over [43:22]
========= =====================================================

The re-slice writes the block's words last first, and the merge reads them
first to last. A block needs B/4 words, 24 at 3 decoders. At 3 decoders the
re-slice of a decoder's next block must start before the merge has finished
the previous one, because a 96-step block takes at least 96 cycles of
re-slice at one step per cycle. Alternate blocks are therefore stored in
opposite word orders, word w of one block at address w and of the next at
address w XOR 31, and the re-slice writes a word only once the merge has
read the word that held that address. A map of unread words enforces this
at every size.

Parity is checked at every read. An error sets the decoder's sticky bit in
PARITY_STATUS. The data is sent unchanged. A PARITY_INJECT command inverts
bit 44 of the next word that the decoder writes.

Clock gating
------------

Each decoder's clock passes its own clock gate. When the decoder's
CLOCK_GATE bit is set, the gate closes while the decoder has no window in
progress and no output pending. The gate is open whenever the bit is clear,
while the decoder is busy, from one cycle before the decoder's first ring
write of a window, during the synchronized core reset and the flush, and in
the cycle of a MARGIN clear or a PARITY_INJECT command to that decoder, so
that resets, clears and injections reach an idle decoder. A write to
SYMBOL_COUNT reaches no decoder and does not open the gate. Gating never
changes what is seen at the ports or registers.

From release 1.5 each memory's write clock and read clock also pass gates of
their own, inside the memory's wrapper, below the decoder's gate. The write
gate opens in exactly the cycles with a write of that memory, and the read
gate in exactly the cycles with a read, from the write and read enables that
the wrapper already drives. A memory therefore sees a clock edge on a port
only when that port is used. The gating is automatic and does not depend on
CLOCK_GATE. Both gates open while scan_en is asserted, as the decoders' gates
do. Since a memory writes and reads only on an edge with its enable
asserted, the gates change no stored word and no read data, and every port
of the block behaves cycle for cycle as in release 1.3. In the workload at
eight decoders each decoder's ring is written in 36 and read in 48 cycles of
every 96, its survivor memory written in 72 and read in 12, and its reverse
memory written and read in 6 each.

Clocks and reset domains
------------------------

core_clk (851 ps, 800 ps in the 1.25 GHz grade) clocks every unit but the
AXI4-Lite port. axi_clk (1702 ps, 1600 ps in the grade) is divided from
core_clk outside the block, and its rising edges
fall on alternate core_clk edges. The two clocks are timed together as one
synchronous system, so no crossing between them needs a synchronizer. Values
cross in registers: configuration bits are registered on core_clk beside the
register block before they spread, core-domain read data is captured there on
core_clk before the AXI side reads it, and each command is turned into a
pulse of exactly one core cycle.

The scan shift mode runs both clocks at 100 MHz. scan_en is 1 while the
chains shift, and it meets the scan ports' 3 ns input budget at every scan
flop and clock gate, since it changes between shift and capture cycles.
