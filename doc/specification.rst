=====================================
Orinoco-TSE transform search engine
=====================================

The transform search engine (level ``tse``) takes one coding unit (CU) of
inter-prediction residuals at a time, evaluates nine transform positions with
and without the secondary transform, and returns the cheapest of the 18
candidates as one 64-bit decision word. It is one hardened, flat ASAP7 block
with eight ``fakeram_256x64`` macros, clocked at 1.125 GHz (889 ps) at the
SS corner (0.63 V, 100 C). Ports, words and the configuration ring are
specified in the interface manual (Orinoco-TSE interface, all sections). This
manual gives the function bit-exactly, the schedule, memories, clocks,
resets, modes, floorplan and budgets.

All arithmetic below is on integers. ``>>`` is an arithmetic right shift
(floor division by a power of two). ``clip16(x)`` limits x to -32768..32767.
``rnd(x, s)`` is ``(x + 2**(s-1)) >> s``, which rounds half up.

Coding unit
===========

A CU is N x N samples with N = 8, 16 or 32, and H = N/2. Its header gives N,
the quantization parameter QP, the Lagrange multiplier lambda and a tag.

Residual beats arrive in raster order, four samples a beat. Beat b holds
samples ``r[y][x+i]`` for i = 0..3, with y = b div (N/4) and
x = 4 (b mod (N/4)), sample i in bits ``[16i+15:16i]``. A CU has N*N/4 beats
(16, 64 or 256). Each 16-bit sample is saturated to the 11-bit range
-1024..1023 on entry, and every later step uses the saturated value.

The intake also sums the squared samples of each quadrant: ``E_TL``, ``E_TR``,
``E_BL`` and ``E_BR`` (quadrant TL holds x < H and y < H, TR holds x >= H and
y < H, and so on). Each sum fits in 29 bits.

Kernels
=======

Kernels are 8-bit signed integer matrices ``K[k][n]``, with k the output
(frequency) index and n the input index. ``round()`` is to the nearest
integer. No kernel value lies exactly half-way between two integers.

DCT-2 of length N (4 to 32) has ``C2_N[0][n] = 32`` and, for k > 0,
``C2_N[k][n] = round(32 * sqrt(2) * cos(pi * (2n+1) * k / (2N)))``.
For k > 0, every length takes its values from one table, ``T[j] =
round(32 * sqrt(2) * cos(pi * j / 64))`` for j = 0..32, indexed by the angle
``m = (k * (2n+1) * 32/N) mod 128`` folded into the first quadrant:

.. list-table:: DCT-2 magnitude table T[j]
   :header-rows: 1

   * - j
     - 0-7
     - 8-15
     - 16-23
     - 24-32
   * - T[j]
     - 45 45 45 45 44 44 43 43
     - 42 41 40 39 38 36 35 34
     - 32 30 29 27 25 23 21 19
     - 17 15 13 11 9 7 4 2 0

The sign and index follow the quadrant of m: +T[m] for m <= 32, -T[64-m] for
m <= 64, -T[m-64] for m <= 96 and +T[128-m] otherwise.

DST-7 of length L (4, 8 or 16) is
``S7_L[k][n] = round(64 * sqrt(L/(2L+1)) * sin(pi * (2k+1) * (n+1) / (2L+1)))``.
DCT-8 of length L is
``C8_L[k][n] = round(64 * sqrt(L/(2L+1)) * cos(pi * (2k+1) * (2n+1) / (4L+2)))``,
which equals ``(-1)**k * S7_L[k][L-1-n]`` exactly, so only the DST-7 tables
are stored.

.. list-table:: DST-7 of length 4 and 8 (rows k, columns n)
   :header-rows: 1

   * - L
     - rows
   * - 4
     - [15 27 37 42] [37 37 0 -37] [42 -15 -37 27] [27 -42 37 -15]
   * - 8
     - [8 16 23 30 35 39 42 44] [23 39 44 35 16 -8 -30 -42]
       [35 42 16 -23 -44 -30 8 39] [42 23 -30 -39 8 44 16 -35]
       [44 -8 -42 16 39 -23 -35 30] [39 -35 -8 42 -30 -16 44 -23]
       [30 -44 35 -8 -23 42 -39 16] [16 -30 39 -44 42 -35 23 -8]

The 16-point table follows from the formula; the reference model prints it
(``python3 model/tse_model.py --kernels``). Its first row is
4 8 13 17 20 24 28 31 34 36 39 41 42 43 44 45.

The secondary transform uses ``S7_16`` as its 16 x 16 matrix.

Each kernel of length L has the nominal gain 32 * sqrt(L) over the
orthonormal transform. The shifts below are chosen from these gains.

Positions and planes
====================

The nine positions keep all or part of the residual and transform it with a
horizontal and a vertical kernel. ``F_N`` is DST-7 of length N for N <= 16
and DCT-2 of length 32 for N = 32, the full-length kernel of the sub-block
transform.

.. list-table:: Positions
   :header-rows: 1

   * - Position
     - Residual kept
     - Horizontal
     - Vertical
     - Plane, columns
     - Rows
     - Gain class
   * - 0
     - whole CU
     - C2_N
     - C2_N
     - A, 0..N-1
     - 0..N-1
     - unit
   * - 1
     - left half
     - C8_H
     - F_N
     - C, 0..H-1
     - 0..N-1
     - half
   * - 2
     - right half
     - S7_H
     - F_N
     - C, H..N-1
     - 0..N-1
     - half
   * - 3
     - top half
     - F_N
     - C8_H
     - B (A at N = 32), 0..N-1
     - 0..H-1
     - half
   * - 4
     - bottom half
     - F_N
     - S7_H
     - B (A at N = 32), 0..N-1
     - H..N-1
     - half
   * - 5
     - top-left quarter
     - C8_H
     - C8_H
     - C, 0..H-1
     - 0..H-1
     - unit
   * - 6
     - top-right quarter
     - S7_H
     - C8_H
     - C, H..N-1
     - 0..H-1
     - unit
   * - 7
     - bottom-left quarter
     - C8_H
     - S7_H
     - C, 0..H-1
     - H..N-1
     - unit
   * - 8
     - bottom-right quarter
     - S7_H
     - S7_H
     - C, H..N-1
     - H..N-1
     - unit

Row transform
-------------

The row engine transforms each row y once per kernel and writes three planes.
Plane values are ``clip16(rnd(sum, s))`` of the kernel sums below.

.. list-table:: Planes
   :header-rows: 1

   * - Plane
     - Column c holds
     - Shift s
     - Written
   * - A
     - ``sum_x C2_N[c][x] r[y][x]``
     - log2 N
     - always
   * - B
     - ``sum_x S7_N[c][x] r[y][x]``
     - log2 N
     - N <= 16
   * - C, c < H
     - ``sum_{x<H} C8_H[c][x] r[y][x]``
     - log2 H
     - always
   * - C, c >= H
     - ``sum_{x<H} S7_H[c-H][x] r[y][x+H]``
     - log2 H
     - always

At N = 32, positions 3 and 4 read plane A, since F_32 is DCT-2.

Column transform
----------------

A position with plane P, first column c0, first row y0 and vertical kernel
V of length M (N for positions 0 to 2, H otherwise) has the coefficients

``X_p[v][h] = clip16(rnd(sum_{m<M} V[v][m] * P[y0+m][c0+h], t))``

for v = 0..M-1 and h = 0..W-1, with W the width of the kept residual. The
shift t is 10, and 9 for positions 3 and 4. These shifts make the
coefficients of unit-class positions equal to the orthonormal transform's
(gain 1), and those of half-class positions sqrt(2) times larger, since a
shift can only move gain in factors of two.

Secondary transform
-------------------

For each position, the top-left 4 x 4 block (v < 4, h < 4) forms the vector
``u[4v+h] = X_p[v][h]``. The secondary block is
``Y_p[k] = clip16(rnd(sum_{n<16} S7_16[k][n] * u[n], 7))``, and it replaces
X_p[k div 4][k mod 4] in candidate s = 1. The shift removes the kernel's gain
of 128.

Quantization and cost
=====================

Each coefficient c of a candidate (its position's X_p, with the top-left
block replaced by Y_p when s = 1) is quantized with the index
``q = QP + 4`` for half-class positions and ``q = QP`` otherwise. The
added 4 is a factor of sqrt(2) in the step, which matches the half-class gain.

.. list-table:: Quantizer tables, f = q mod 8
   :header-rows: 1

   * - f
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SC[f]
     - 32768
     - 30048
     - 27554
     - 25268
     - 23170
     - 21247
     - 19484
     - 17867
   * - DQ[f]
     - 32768
     - 35734
     - 38968
     - 42495
     - 46341
     - 50535
     - 55109
     - 60097

``SC[f] = round(32768 * 2**(-f/8))`` and ``DQ[f] = round(32768 * 2**(f/8))``.
With o = q div 8 (0 to 10) and the CU's rounding offset F (8 bits, from the
configuration for the CU's size):

* level ``l = (|c| * SC[f] + (F << (4 + o))) >> (12 + o)``. The step is
  ``2**((q - 24)/8)`` and F is the rounding offset in 1/256 of a step.
* reconstruction ``e = (l * DQ[f] + 2**(17 - o)) >> (18 - o)``.
* squared error ``(|c| - e)**2``.
* rate ``1`` for l = 0, else ``2 * floor(log2(l + 1)) + 2``: the
  exp-Golomb order-0 length plus one sign bit.

The scale and reconstruction tables together cover q = 0..83, the 80 values
of QP plus the half-class offset.

Candidate sums
--------------

For candidate i = 2p + s:

* ``Dq`` is the sum of squared errors over its coefficients, halved
  (``>> 1``, after summing) for half-class positions.
* ``D = Dq + E_p``, where E_p is the residual energy that the position
  discards: 0 for position 0, E_TR + E_BR for 1, E_TL + E_BL for 2,
  E_BL + E_BR for 3, E_TL + E_TR for 4, and the three other quadrants for 5
  to 8. Coefficients and energies are then on one orthonormal scale, so that
  every position's distortion counts the whole CU.
* ``R`` is the sum of rates and ``Z`` the count of nonzero levels.
* cost ``J = 16 * D + lambda * R`` in 48 bits, lambda being the header's
  unsigned 12.4 value. J stays below 2**45.

A candidate is valid when its enable bit (of the configuration that the CU
took at its header) is set, and Z is even for s = 0 or odd for s = 1. The
decision is the valid candidate of least J, a tie going to the lower index.
With no valid candidate the decision has found = 0, index 0 and cost
0xFFFF_FFFF_FFFF.

Schedule and throughput
=======================

``LANES`` is the number of multiply-accumulate lanes in each engine, a
multiple of four from 12 to 20. It is 12 in this design: the first synthesis
gave 59,571 cells at 16 lanes and 54,065 at 12, the nearer to the planned
52,000, and the schedule meets the scaled bound at 12 (see Resulting
figures). The figures below are at 12 lanes unless a table says otherwise.

Row engine
----------

A row's outputs are N values for plane A, N for plane B (N <= 16) and H for
plane C: each residual feeds C's left outputs if x < H, or its right ones.
Every lane has ``S = ceil(outputs / LANES)`` accumulators, one an issue
slot, and each residual is held for S cycles while the lanes accumulate it
into slot 0, 1 and so on. C's accumulators are emptied after x = H-1 and
reused for the right half-row.

.. list-table:: Row pass
   :header-rows: 1

   * - N
     - Outputs a residual
     - S at 12 lanes
     - Cycles at 12 lanes
     - S at 16 lanes
     - Cycles at 16 lanes
   * - 8
     - 20
     - 2
     - 128
     - 2
     - 128
   * - 16
     - 40
     - 4
     - 1024
     - 3
     - 768
   * - 32
     - 48
     - 4
     - 4096
     - 3
     - 3072

The row engine starts on row 0 as soon as its words are written and reads
the residual buffer that the intake is writing. To keep clear of the
transposer's write-out of the previous CU, the RTL starts a CU no earlier
than (N - 1) x S cycles before the previous CU's last row has drained, which
takes as many cycles as that CU's size after its last issue. At 12 lanes this
holds back only an 8x8 CU, by up to 2 cycles after a 16x16 CU and up to 18
after a 32x32 CU. Within that hold the start cycle, and with it the cycles in
which ``res_ready`` is low for the row engine's reads, is left to the
implementation. Decisions and their cycles do not depend on it. Its reads take the single
port when due (one cycle in 4S) and the intake holds ``res_ready`` low in
that cycle. The transposer collects four rows and writes each column's word
to the three plane macros in parallel.

The last row of a CU is issued in two sweeps, so that the last group of
plane words can be written while the row is still being accumulated: first
the slots ahead of the first plane-C slot over every x, then the plane-C
slots, reading the row's N/4 words a second time. Each column word is
written as soon as its last value is in, and only the right half of plane C
follows the last product.

Column engine
-------------

The lanes form LANES/4 groups of four. A task is four consecutive outputs v
of one column over the M inputs of its position, so it takes M cycles on one
group. Groups that work on one column share its operand stream, and tasks
follow each other across columns and positions without a gap. Positions run
in the order 5, 6, 7, 8, 3, 4, 1, 2, 0, and within a position columns and
tasks run in increasing order. The full block comes last, and its top-left
block is among its first outputs, so the secondary transform adds no tail.

.. list-table:: Column pass in lane-cycles
   :header-rows: 1

   * - N
     - Quarters
     - Halves 3, 4
     - Halves 1, 2
     - Full
     - Total
     - Cycles at 12 lanes
     - Bound at 12 lanes
   * - 8
     - 256
     - 256
     - 512
     - 512
     - 1,536
     - 128
     - none
   * - 16
     - 2,048
     - 2,048
     - 4,096
     - 4,096
     - 12,288
     - 1,024
     - 1,066
   * - 32
     - 16,384
     - 16,384
     - 32,768
     - 32,768
     - 98,304
     - 8,192
     - 8,533

The bound of the requirements, 800 cycles for a 16x16 CU at 16 lanes, scales
as 12,800/LANES for a 16x16 CU and eight times that for a 32x32 CU. At 12
lanes the three groups do not line up with the columns' four or eight tasks,
so tasks carry over from one column to the next and from one position to the
next, and the pass is within a few cycles of its lane-cycle figure.

Secondary, quantization and decision
-------------------------------------

Four secondary MAC units take 64 cycles a block and 576 a CU at every size.
A queue of nine blocks feeds them. Quantize and cost has four lanes and sees
4*N*N primary coefficients of the nine positions (1,024 at 16x16)
plus 144 secondary coefficients. The sums of a position are
complete when its last primary and secondary coefficients are costed; the
decision follows the full block, and a two-entry queue holds decisions for
the output port.

Admission rule
--------------

The intake takes a header whenever it has none pending, into a pending
register, and takes no rule into account for it. The residual beats of the
pending CU wait (``res_ready`` low) until its rule holds. The intake keeps
three counters of the work already admitted: ``row_left``, ``col_left`` and
``sec_left``, the cycles until the row engine, the column engine and the
secondary transform have finished every admitted CU. Each counts down by one
a cycle to zero, except in a cycle in which the row engine holds an
admitted CU but issues nothing: while the CU's plane set is still held by
the column pass of the CU two places earlier, while the previous CU drains
(section Row engine), or while the residual word that it needs next is not
yet written. The counters then stand still, since the rule counts the last
admitted CU's row pass from its admission at full pace, and every later pass
of that CU is delayed by as many cycles as its row pass. With
``R(N) = rowpass(N) + N/4 + c_row``, ``C(N) = colpass(N) + c_col`` and
``Q = 576 + c_sec``, the beats of a CU of size N are admitted when

* a residual buffer is free,
* ``row_left <= N/4``: the row engine is done with the previous CU by the time
  this CU's first row is written,
* ``col_left <= R(N)``: the column engine is free when this row pass ends,
* ``sec_left <= R(N)``: the secondary transform has finished every earlier
  CU when this CU's column pass starts.

On admission ``row_left`` is set to R(N), ``col_left`` to R(N) + C(N), and
``sec_left`` to max(R(N), sec_left) + Q. The constants ``c_row``,
``c_col`` and ``c_sec`` cover the engines' pipeline fill and are given
with the RTL's parameters (``tse_pkg``). The rule is a latency rule only:
buffer flags alone keep the data safe, so back-pressure on the decision port
slows the engines without loss.

Release 3.1 is the first to hold the counters, and releases 1.0 to 3.0 count
down in every cycle. Their counters run ahead of the row engine while it
waits, so the next CU can be admitted early and its decision can come later
than the latency limit: in a stream that alternates 32x32 CUs with smaller
ones at full rate, and after a CU whose beats come slowly or pause. Every
decision word is still right.

Resulting figures
-----------------

.. list-table:: Figures at 12 lanes without back-pressure
   :header-rows: 1

   * - Stream
     - Interval (cycles)
     - Bound
     - Latency from the last beat (cycles)
     - Limit
   * - 8x8 back to back
     - 609, set by the secondary transform
     - none
     - 740
     - none
   * - 16x16 back to back
     - 1,049, set by the admission rule
     - 1,066
     - 2,034
     - 2,173
   * - 32x32 back to back
     - 8,217, set by the column engine
     - 8,533
     - 12,089
     - 17,106
   * - mixed
     - 3,273 on average for the workload's stream
     - none
     - within each size's limit
     - as above
   * - 32x32 CUs alternating with 16x16 or 8x8 CUs, and CUs after a 32x32
       CU whose beats come one cycle in 50 or pause for 400 cycles
     - not measured
     - none
     - 2,034 for 16x16 and 12,089 for 32x32 at worst, from release 3.1
     - as above

The latency limit is twice the bound plus 40 cycles. The intervals and
latencies are the testbench's figures (runs ``workload`` and ``latency``);
runs/ records them with the commit that made them.

Memories
========

All eight macros are ``fakeram_256x64`` behind the wrapper
``tse_sram_256x64``: one port, one read or one write a cycle. A write
replaces the word. Read data is valid in the cycle after the read and
undefined otherwise, so every capture register loads only then.

.. list-table:: Macros
   :header-rows: 1

   * - Instance
     - Holds
     - Word layout
   * - ``u_res_buf0``, ``u_res_buf1``
     - the residuals of one CU
     - beat b at address b, samples saturated and sign-extended to 16 bits
   * - ``u_plane_a0``, ``u_plane_b0``, ``u_plane_c0``
     - planes A, B and C of set 0
     - column c, rows 4j..4j+3 at address c*(N/4) + j, row 4j+i in bits [16i+15:16i]
   * - ``u_plane_a1``, ``u_plane_b1``, ``u_plane_c1``
     - planes of set 1
     - as set 0

A 32x32 plane fills one macro (256 words). Each buffer and plane set has a
full flag. The intake never writes a residual buffer before the row engine
has released it, and the row engine never writes a plane set before the
column engine has released it.

The kit's simulation model of the macro ORs a write into the old word, so
every simulation of this design binds the project's own model
(``tb/fakeram_256x64.sv``), which has the behaviour above.

Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 889 ps
     - everything but the ring
   * - ``ring_clk``
     - 5.0 ns, asynchronous to ``clk``
     - the ring chain, its shadow and handshake registers

Both resets are synchronous and active low.

``rst_n`` clears the core: the pipeline, every buffer flag, the counters,
the admission counters and the active configuration, which returns to all
candidates enabled and offsets of 43. It holds ``res_ready`` and
``dec_valid`` low. Those two registers take the ``rst_n`` port at their
inputs, so they drop at the first edge that samples the reset, one edge
before the rest of the core, which sees a registered copy. No transfer
completes into logic in reset. During ``rst_n`` the core still answers both
ring handshakes: an update is acknowledged and has no effect, and a capture
loads zero counters. The core resets nothing of the ring.

``ring_rst_n`` resets the chain's configuration part to the same defaults,
clears its status part and both request registers, and holds ``ring_so``
low. The ring ignores its command inputs while in reset. The shadow and the
status hold register have no reset, so a handshake cut by either reset never
copies cleared values. The core keeps its active configuration through a
ring reset.

Minimum reset lengths
---------------------

``rst_n`` must be held low for at least 4 ``clk`` cycles. Every core
register clears at the second edge of the reset (the first loads the
registered copy), and the other two edges cover the synchronizers that
carry the ring's requests.

``ring_rst_n`` must be held low for at least 4 ``ring_clk`` cycles. The
first edge drops both requests, so no request is high when the reset ends.
An acknowledge that is still high falls within three ``clk`` cycles of that
edge, and the ring's synchronizers follow within two more ``ring_clk``
edges. At r = 1 (see Command spacing) that is up to two edges after a reset
of 4 cycles ends, and a command in those edges is ignored, so a controller
leaves the command spacing after a ring reset as after a command. This
assumes ``clk`` runs at least as fast as ``ring_clk``.

Both resets may overlap in any order. After power-up the core's request
synchronizers hold unknown values until the ring's requests are defined, so
``ring_rst_n`` must have seen one ``ring_clk`` edge, and ``clk`` three more
edges, before ``rst_n`` is released for the first time.

Configuration handshakes
------------------------

``ring_update`` copies the chain's configuration part into the shadow and
raises the update request. The core copies the shadow into its active
configuration when the synchronized request rises, outside reset, and
acknowledges. The request falls when the synchronized acknowledge rises, and
the acknowledge when the synchronized request falls. ``ring_capture`` works
alike with its own request: the core copies its counters into the hold
register and acknowledges, and the ring loads the hold register into the
chain's status part when the synchronized acknowledge rises. A command that
arrives while its handshake is still busy is ignored. Each CU takes the
active configuration when its header is accepted.

Status counters
---------------

The core keeps two 16-bit counters on ``clk``, cleared by ``rst_n``. The
decision count adds one for each decision word that transfers on the
``dec_`` handshake and wraps modulo 2**16. The error count adds one for each
protocol error (interface manual, section Cases that meet on one resource)
and saturates at 65,535. An error is counted at the ``clk`` edge after the
edge at which its beat transfers, and a decision at the edge after the edge
at which it transfers, and at most one error and one decision are counted at
an edge.

The capture edge is the ``clk`` edge at which the core sees the synchronized
capture request rise. At that edge the hold register takes both counts as
they stood before it, and the error count takes the number of errors counted
at that edge, 0 or 1. Every error is so counted exactly once, either in a
captured value or in the count after that capture, unless a ring reset
clears the captured value before it is shifted out, which includes a reset
within k + 2 ring edges of the capture command. A capture never changes
the decision count.

.. list-table:: Error count around a capture edge c
   :header-rows: 1

   * - Case
     - Hold register, error part
     - Error count after edge c
   * - Error counted at edge c - 1 only
     - includes it
     - 0
   * - Error counted at edge c
     - excludes it
     - 1
   * - Error counted at edge c + 1 only
     - excludes it
     - 0 after c, 1 after c + 1
   * - Errors counted at c - 1, c and c + 1
     - includes the one at c - 1
     - 1 after c, 2 after c + 1
   * - Count at 65,535, error at edge c
     - 65,535
     - 1
   * - Count at 65,535, error outside a capture
     - no change
     - stays 65,535
   * - Capture edge while the core is in reset
     - 0, as is the decision part
     - 0

From release 1.2 a header whose QP field is above 79 is a protocol error,
in the cases that the interface manual lists. It is counted at the edge
after its beat transfers, like every other error, and saturation and the
capture edge treat it alike.

Release 1.0 differs in the error count: it wraps modulo 2**16, counts errors
since the last ``rst_n`` and is not changed by a capture. Releases 1.0 and
1.1 do not count a QP above 79. Release 1.1 makes its change as an
engineering change on the routed block of release 1.0, and release 1.2 as a
metal-only change on the routed block of release 1.1, whose function this
manual otherwise gives unchanged.

Command spacing
---------------

A controller leaves at least 12 ``ring_clk`` cycles between a command and
the next command or shift. With the command sampled at ring edge 0, the next
one is sampled at edge 13 or later. The spacing holds for every clock ratio
r = f(``clk``) / f(``ring_clk``) of 1 or more. The slowest ``clk`` allowed
gives r = 1, as in ``shift`` mode, and ``func`` runs at r = 5.625.

Each handshake crosses the clock boundary four times: request up,
acknowledge up, request down and acknowledge down. A level launched at a
ring edge is taken by the core's first synchronizer stage at the next
``clk`` edge, or one period later when that edge coincides with the ring's
edge, or falls within the stage's setup and clock-to-output window, and
misses it. The second stage and the acknowledge register take two more
edges, so the core applies the update or loads the hold register, and
changes its acknowledge, at most 3/r ring periods after the launch. In the
worst alignment the ring's first stage takes the acknowledge at edge
k = floor(3/r) + 1 after the launch, and its second stage one edge later.
The request falls at the next edge, and its fall returns the same way.

.. list-table:: Handshake in ring edges after the command, worst alignment
   :header-rows: 1

   * - Event
     - Edge
     - r = 1
     - 1 < r <= 1.5
     - 1.5 < r <= 3
     - r > 3
   * - Acknowledge taken by the ring's first stage
     - k
     - 4
     - 3
     - 2
     - 1
   * - Synchronized acknowledge rises
     - k + 1
     - 5
     - 4
     - 3
     - 2
   * - Request falls, and a capture loads the status part
     - k + 2
     - 6
     - 5
     - 4
     - 3
   * - Synchronized acknowledge falls, handshake idle
     - 2k + 3
     - 11
     - 9
     - 7
     - 5
   * - First edge at which a command of the same kind starts
     - 2k + 4
     - 12
     - 10
     - 8
     - 6
   * - Margin at edge 13, in ring cycles
     - 9 - 2k
     - 1
     - 3
     - 5
     - 7

At r = 1 the worst case needs edges of the two clocks that coincide within
the synchronizers' window, and once the clocks are equal that alignment
lasts for the whole handshake. Ten cycles, which put the next command at
edge 11, are one too few there, and the command is ignored. The figures of
r = 1 hold for every r above 0.75, so ``shift`` mode keeps its margin when
its two 10 ns sources differ slightly. A shift after a capture only needs
the status part loaded at edge k + 2, which leaves 6 cycles at r = 1. The
testbench's run ``resets`` checks the spacing at r = 1 with coincident edges
and at two random phases.

Modes
-----

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - ``clk`` at 889 ps, ``ring_clk`` at 5 ns
     - ``scan_en`` = 0
   * - ``shift``
     - both at 10 ns
     - ``scan_en`` = 1

Scan is full, with clock gating. Scan flops (SDFH) replace the flops after
the floorplan and are stitched by placement after global placement into
eight chains on ``clk`` and one on ``ring_clk``. No chain ends on a
synchronizer's first stage. Clock gates are ICG cells behind
``tse_clock_gate``, with their test enable on ``scan_en``. Synchronizers
are two flops behind ``tse_sync2``.

Floorplan
=========

The block is an L: a rectangle with a notch at its northeast corner, 40% of
the width by 45% of the height, ceded to the motion-search reference cache.
No cell, wire, grid shape or pin of this block lies in the notch. Residual
pins are on the west edge, decision pins on the south edge's east half, ring
pins on its west half, and clock, reset and scan pins in its middle.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Holds
   * - West arm, north of the bar and west of the notch
     - intake at the west edge; ``u_res_buf0/1`` side by side near the west
       edge, pins facing east; the row lanes as columns running north to
       south, kernel generator at the arm's north edge; the transposer
       along the arm's south side
   * - Junction, the top of the bar
     - the six plane macros in one row of about 125 um, in back-to-back
       pairs whose pins face a shared channel of at least 5 um, with the
       capture registers, hold buffers and a clock driver for each macro
   * - Bar, west and middle
     - the column lanes as columns under the planes, operand buffer and
       kernel generator beside them
   * - Bar, east, under the notch
     - secondary transform, quantize and cost, candidate sums and the
       decision queue, next to the ``dec_`` pins
   * - Bar, south-west
     - ring, synchronizers and status counters, next to the ``ring_`` pins

Macros are placed R0 or MY only, so that their M4 pins stay on a vertical
edge. Each lane's product, accumulator and output registers are placed by
script at fixed slots, bit b of every register of a lane at the same
position along the lane, and each is within 1 um of its slot after
detailed placement and after routing.

Outline
-------

The core of the L, less the notch, is sized for 54% utilization, counting
standard cells with scan flops and hold buffers, and the macros. With a
bounding box W x W and a notch of 0.4 W x 0.45 W the L has 0.82 W**2, so
``W = sqrt((cells + macros) / (0.54 * 0.82))``, rounded up so that every
edge lies on the 0.054 um site grid and the 0.27 um row grid. The estimate
of the plan was W = 178.2 um with a notch of 71.28 x 80.19 um. The outline
is fixed at RTL freeze from the measured area.

RTL freeze
----------

The RTL is frozen at 12 lanes with 54,145 cells after synthesis (15,763
flops, 8,990.7 um2). With the scan flops (1,149.1 um2 more), an allowance of
1,500 hold buffers (109.4 um2) and the macros (5,617.9 um2), the L needs
15,867.1 um2 at 54%, which gives W = 189.297 um. The die is W rounded up to
the row grid, 189.54 um square, with the notch's width rounded to the site
grid and its height to the row grid: 75.816 x 85.320 um (40.00% x 45.01%)
at the northeast corner. The L core is 29,456.8 um2 and the utilization at
the floorplan is 53.87%. A later RTL change needs a reason from a report, a
review or a failing test.

The routed block has 509 hold buffers, within the allowance. ``make
hold-report`` sorts them by the end they serve: 147 on macro data pins,
against the macro's 50 ps of hold, 154 on port registers and the residual
macros fed from the same ports, against a minimum input delay of 0, 97 on
scan hops between gated branches and 111 between registers, one an end,
against the 8 ps of hold uncertainty and the 6 ps repair margin.

Power and routing
-----------------

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps
that also cross the macros' M4 supply pins, and M8 and M9 straps for power
only. The block is fed through its M9 straps. Static drop is at most 3% per
rail with 3.5 mW per macro.

Budgets
=======

Every register-to-register path has one cycle of 889 ps, less 25 ps of
setup uncertainty and a 5% derate. A macro read (218 ps in its typical-only
view, plus 10%) ends in a capture register beside the macro, and the
broadcast operand and kernel word are registered once per lane group. Each
multiply has its own product register, and the accumulator adds and clears
in the next cycle.

.. list-table:: Port budgets (of the port's clock)
   :header-rows: 1

   * - Group
     - Ports
     - Input and output delay
   * - Residual intake
     - ``res_*``
     - 355 ps
   * - Decision
     - ``dec_*``
     - 445 ps
   * - Ring
     - ``ring_*``
     - 2.25 ns
   * - Resets and scan in ``func``
     - ``rst_n``, ``ring_rst_n`` (against its clock), ``scan_*``
     - 445 ps
   * - Every port in ``shift``
     - all
     - 3.0 ns

Port delays count from the mean clock arrival at the registers, so port
registers stay on the balanced tree within 30 ps of that mean. SLVT cells
are at most 25% of all cells, with LVT as the base Vt.

Budgets of the 1,200 MHz grade
------------------------------

The 1,200 MHz grade has the function, outline and pins of this block with
``clk`` at 833 ps, the same uncertainty and derates, ``res_*`` at 334 ps,
``dec_*``, ``rst_n`` and the scan ports at 417 ps in ``func``, and the ring
and ``shift`` budgets unchanged. Its budgets are derived from the routed
block of release 1.2, timed at SS once with the constraints of release 1.2
and once with the grade's (``make grade-budgets``). A register-to-register
path on ``clk`` loses 56 ps, the difference of the periods. A residual port
path loses 35 ps and a decision, reset or scan port path on ``clk`` 28 ps,
because their budgets shrink too. The ports of scan chain 8 are timed
against ``ring_clk``, so they gain 28 ps, and paths inside ``ring_clk`` do
not move.

A budget is the delay from the launch clock pin, or from the port, to the
capture pin that the worst path of its class may use at SS at 833 ps with
the clock arrivals of release 1.2. It is the path's present delay plus its
slack at 833 ps. The figures are on the flow's extraction, which reads the
worst path 7 ps below the sign-off's extraction (+30.5 against +37.5 ps).
Every class with less than 56 ps at 889 ps has a closing plan. The SLVT
figure is the slack at 833 ps with every LVT cell of the worst path in its
SLVT twin, with the routed wires unchanged.

.. list-table:: Path classes of the grade at SS
   :header-rows: 1

   * - Class
     - Ends under 56 ps at 889 ps
     - Worst slack at 889 and 833 ps
     - Budget at 833 ps (used now)
     - Closing
   * - Macro read into its capture register
     - 0
     - +558.2, +502.2 ps
     - 742.8 ps (240.6 ps)
     - none, the capture registers stay beside the macros
   * - Accumulator add and clear
     - 0
     - +69.4, +13.4 ps
     - 762.4 ps (749.0 ps)
     - none, the worst path is the column group's clear control
   * - Residual ports
     - 3
     - +46.8, +11.8 ps
     - 390.3 ps (378.5 ps)
     - none, the worst ends are write data pins of ``u_res_buf0`` behind
       their hold buffers
   * - Decision ports
     - 0
     - +100.7, +72.7 ps
     - 322.3 ps (249.6 ps)
     - none
   * - Reset and scan ports in ``func``
     - 0
     - +114.2, +86.2 ps
     - 365.0 ps (278.8 ps)
     - none
   * - Dequantize and reconstruction in the cost unit
     - 12
     - +30.5, -25.5 ps
     - 790.2 ps (815.7 ps)
     - SLVT on the path's 8 LVT cells (-0.5 ps) and sizing, then useful
       skew on the reconstruction registers, whose own paths keep at least
       +129.4 ps at 833 ps
   * - Multiplies into the product registers of the lanes and of the
       secondary transform
     - 62
     - +34.3, -21.7 ps
     - 760.2 ps (781.9 ps)
     - SLVT on the path's 9 LVT cells (+6.2 ps) and sizing of the
       broadcast word registers' loads (109.6 ps from clock to output at
       13 loads). The cost lanes' products from ``magnitude[4]`` do not pass
       those registers and keep -9.7 ps with every LVT cell in SLVT, so they
       need sizing or about 10 ps of useful skew on the product registers,
       whose own paths keep at least +297.9 ps
   * - Rate cost sum (``u_cost.rate_cost``)
     - 8
     - +36.8, -19.2 ps
     - 753.6 ps (772.8 ps)
     - SLVT on the path's LVT cells (+4.7 ps) and sizing
   * - Cost lane difference (``u_cost.lane[*].u_lane.difference``)
     - 2
     - +43.5, -12.5 ps
     - 764.4 ps (776.9 ps)
     - SLVT on the path's LVT cells (+36.6 ps)
   * - Enables of the best-slot clock gates (``u_cost.slot_best[*]``)
     - 2
     - +42.9, -13.1 ps
     - 686.1 ps (699.2 ps)
     - SLVT on the path's LVT cells (+26.0 ps)
   * - Energy sum of the intake (``u_intake.energy``)
     - 7
     - +50.9, -5.1 ps
     - 758.7 ps (763.8 ps)
     - SLVT on the path's LVT cells (+11.5 ps)
   * - Scan shift at 10 ns
     - 0
     - setup +6,670.2 ps at both, hold +22.9 ps
     - 3.0 ns at every port
     - none, hold does not depend on the period

The last four named classes hold the ends under 56 ps that no path class
above contains. At 833 ps 93 ends miss, with -878.1 ps in sum, all of them
in the classes that have a closing plan. Two groups lie just above the cut
and are budgeted with the energy sum: the intake's squares
(``u_intake.squares``, +56.0 ps at 889 ps, +0.0 ps at 833 ps) and the
discarded energy sum (``u_cost.sum_discarded``, +57.3 ps and +1.3 ps).
Every path within 60 ps of failing at 833 ps gets SLVT and sizing from the
repair like the classes above.

Useful skew is given only to inner registers. Port registers stay within
30 ps of the mean clock arrival, clock-pin slew stays at most 60 ps, and
every skewed register's hold is timed again at FF. The scan hops into the
failing reconstruction and product registers hold only 11.5 to 16.0 ps at
FF in both modes, so skew on those registers is kept under 11 ps, or the
hops get hold buffers. SLVT cells stay under
25% (11.75% in release 1.2). A pipeline stage is an RTL change and is
allowed only with a reason from the grade's own placed or routed timing
report.

Power of release 2.0
====================

Release 2.0 has the function, outline, pins and budgets of release 1.2 at
889 ps, and takes at most 16.3 mW outside the macros at TT on the bench's
workload run, 15% below release 1.2. The figures below are the sign-off's
power report of release 1.2's routed block (72.50 mW in all, 53.26 mW of it
in the macros) summed by ``make power-units-1.2``. An estimated saving is
the power of the registers or cells that a measure stops, times the share
of cycles in which they stay stopped on the workload.

.. list-table:: Power outside the macros in release 1.2
   :header-rows: 1

   * - Part
     - Power
   * - Clock tree of ``clk``, trunk and branches (273 cells)
     - 1.88 mW
   * - Leaf buffers of ungated registers (105 cells, 4,151 registers)
     - 2.10 mW
   * - Clock gates and the tree below them (1,420 cells, 11,490 registers)
     - 0.83 mW
   * - Macro clock buffers and ``ring_clk`` tree
     - 0.20 mW
   * - Registers, 4,231 on the free clock
     - 6.19 mW
   * - Registers, 11,532 behind a clock gate
     - 2.20 mW
   * - Logic between registers
     - 5.83 mW
   * - Hold buffers, scan enable tree, port buffers and spares
     - 0.02 mW
   * - Total
     - 19.24 mW

A register on the free clock draws about 1.4 uW at its clock pin and 0.5 uW
in its share of the leaf buffers, whether or not its data change. Of the
6.19 mW of free registers, 4.27 mW are in twenty groups, and most of those
load a new value in fewer than 4% of the cycles. The gated registers and
the macros' own enables are already quiet: the transposer banks, the
secondary transform's words and the cost unit's tables open in under 0.2%
of the cycles. The column lanes' gates open in 76% of the cycles, so their
registers stay as they are.

Measures
--------

Each measure puts a group of registers behind a ``tse_clock_gate`` whose
enable is asserted exactly in the cycles in which the group must load. A
register that held its value with a feedback multiplexer keeps its value
in every cycle. A pipeline register that loaded in every cycle now holds
while no item is in its stage, which no reader sees, since each stage is
read only behind its own valid flag. The test enable of each gate is
``scan_en``, so every register shifts in ``shift``.

.. list-table:: Clock gates of release 2.0
   :header-rows: 1

   * - Registers
     - Gate and enable
     - Load in release 1.2
     - Estimated saving
   * - Row lane accumulators (1,056), one gate for each of the four
       slots of a lane
     - ``u_row.lane[*].u_lane.slot_sum[*].u_gate``, the lane's valid
       product for that slot
     - 1.48 mW, 12% of the cycles
     - 1.0 mW, since without the feedback multiplexers the D pins follow
       the adders, and 0.2 mW of the multiplexers' logic
   * - Row lane results (192)
     - ``u_row.lane[*].u_lane.u_result_gate``, the lane's finished sum
     - 0.26 mW, 2.7% of the cycles
     - 0.25 mW
   * - Row lane product, slot, clear and shift (264)
     - ``u_row.lane[*].u_lane.u_product_gate``, the lane group's valid
     - 0.43 mW, 47% of the cycles
     - 0.1 mW, since the gate opens in nearly half of the cycles and needs
       a tree of its own, and less toggling in the accumulator adders
   * - Row group operands: residual, slot, kernel word, clear, done and
       shift of each group of four lanes (183)
     - ``u_row.group[*].u_operand_gate``, the item's valid two stages
       after the read
     - 0.33 mW, 47% of the cycles
     - 0.15 mW, and the lanes' multipliers see no new operand while idle
   * - Cost unit beat stages, quantizer step, the four quantize and cost
       lanes and the beat sums (1,003)
     - ``u_cost.u_beat_gate``, a beat entering or in any stage before the
       sums
     - 1.42 mW, and 0.52 mW of leaf buffers. A beat enters in 14% of the
       cycles and holds the enable for nine, so the gate opens in 48%
     - 0.9 mW
   * - Cost unit position sums (102)
     - ``u_cost.u_sum_gate``, a beat at the last stage, or reset
     - 0.13 mW, 14% of the cycles
     - 0.1 mW
   * - Cost unit score stages: candidate sums, distortion, rate cost and
       cost (192)
     - ``u_cost.u_score_gate``, a candidate in any of the three stages
     - 0.27 mW, under 1% of the cycles
     - 0.27 mW
   * - Intake quadrant energies (116)
     - ``u_intake.u_energy_gate``, a squared beat
     - 0.16 mW, 3.1% of the cycles
     - 0.15 mW
   * - Clock trunk
     - the grade's tree options: BUFx12f on the trunk, at most 60 um of
       wire between tree cells
     - 1.88 mW in trunk and branches
     - 0.3 to 0.6 mW, from the grade (4.31 mW at 833 ps where release 1.2
       took 5.01 mW at 889 ps)

The gates move 3,108 registers off the free clock, which leaves 1,123 on
it. Their leaf buffers go with them, about 1.4 mW of the 2.10 mW, less the
tree that each new gate needs below it (0.8 mW, most of it under the beat
gate, the slot gates and the product gates). The tree grows by one or two
levels to the register leaves, so the clock reaches the registers later. In
all, the measures are estimated at 3.5 to 4.5 mW, against the 2.9 mW that
the goal asks.

Measures weighed and left out:

* The macros' clocks. The macros' view charges its clock-pin energy on every
  edge, 25.3 mW for the eight, and their enables are high in 1.3 to 10.5%
  of the cycles. A gate on each macro clock would remove most of that figure
  in the view, but none of it counts against the goal, and the macro clock
  is built with its own lead of 55 ps on the register tree, against which
  the macro data paths carry the largest class of hold buffers.
* The column unit. Its lane, operand and kernel gates open in 75 to 76% of
  the cycles. Its multipliers draw 1.83 mW of logic on operands that change
  only with the operand gate, so isolating them gains nothing more.
* The decision port register (``u_dec.dec_data``, 64 registers, 0.09 mW). It
  stays on the free clock next to ``dec_valid``, so that the port registers
  keep one leaf level.
* The hold buffers. The 649 buffers of release 1.2 draw 0.01 mW.
* A gate for each beat stage of the cost unit, each on the valid flag of the
  stage before. Each stage would then open in 14% of the cycles, not 48%,
  for about 0.5 mW more, with nine gates and their trees in place of one.
* A gate for the row lanes' ``sum_slot`` and ``sum_shift`` (48 registers,
  0.09 mW), on ``product_done``.

Costs
-----

Each gate adds one ICG cell, whose enable has the gate's insertion delay
less to arrive. The enables are each one or two levels of logic after a
register, except the cost unit's beat enable, which is the OR of the
intake select and eight valid flags. A gated branch needs a tree of its own
under the gate, and gated branches add scan hops between them, which take
hold buffers at FF. The feedback multiplexers that the gates replace are
removed, so synthesis gives about 1,800 fewer cells. The enables of the row
lane gates come from registers without a reset, so after a reset of the
minimum four edges they are unknown for one to three more edges. The
registers behind them hold nothing defined then either, and are read only
behind valid flags, so the four-state check judges the decision that
follows. The equivalence checks compare the release's netlist with its own
RTL, and the bench of release 1.2 judges the ports unchanged.

Outline of release 3.0
======================

Release 3.0 has the function, netlist, pins, budgets and power of release
2.0 in a smaller L, at most 31,000 um2 including the notch. The top takes a
new outline, new pin positions and new views. The notch keeps the reference
cache's own size, 75.816 x 85.320 um, at the northeast corner, and the die
stays square.

Area
----

The L is sized by the formula of the outline above at 65% utilization, from
release 2.0's synthesis: 8,825.7 um2 of cells with 15,763 flops, 1,149.1 um2
more for the scan flops, 109.4 um2 for 1,500 hold buffers and 5,617.9 um2
for the macros, 15,702.1 um2 in all. With a fixed notch of area N the L has
``W**2 - N``, so ``W = sqrt(15,702.1 / 0.65 + 6,468.6) = 175.002 um``. W is
rounded up to the row grid, 649 rows of 0.27 um, which also lies on the
0.054 um site grid.

.. list-table:: Outline against release 2.0
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0
   * - Die (bounding box)
     - 189.540 um square, 35,925.4 um2
     - 175.230 um square, 30,705.6 um2
   * - Notch, northeast corner
     - 75.816 x 85.320 um at (113.724, 104.220)
     - 75.816 x 85.320 um at (99.414, 89.910)
   * - L core
     - 29,456.8 um2
     - 24,236.9 um2
   * - Utilization by the formula
     - 53.3%
     - 64.8%
   * - Arm west of the notch
     - 113.724 x 85.320 um
     - 99.414 x 85.320 um
   * - Bar under the notch line
     - 189.540 x 104.220 um
     - 175.230 x 89.910 um
   * - Free area outside the macros and their 1 um halos, within the die
     - 22,965 um2
     - 17,756 um2
   * - Standard-cell density there, with scan flops
     - 43.4%
     - 56.2%

The die is 294.4 um2 inside the limit. The largest die on the row grid
within it is 176.040 um square, so the formula's area may grow by 237 um2
before 65% no longer fits.

Macros and units
----------------

The regions of the floorplan above stay as they are, scaled to the new
die. The residual macros sit side by side at the arm's west edge with their
tops at the die's north edge, next to the ``res_`` pins below them. The
six plane macros stay in one row of 125.3 um whose tops lie on the notch
line, from 7.0 um off the west edge to 132.3 um, so that the row engine in
the arm writes them from the north and the column engine under them reads
them from the south. Plane c1 lies wholly under the notch and b1 reaches
9.2 um under it, so the row ends 32.9 um past the notch line. The row
engine's writes to them and the transposer's reads from them run along the
notch's south edge. The macro reads have 218 ps of access in their view. On
the first full layout the paths into the plane macros had 333 to 401 ps of
setup slack at SS and the paths out of them 590 to 635 ps.

The lane slots keep their rules. The row lanes fill the arm from the
residual macros' east halo to the notch line, 55.0 x 71.3 um, so each of
the 12 lanes has a column 4.58 um wide (5.77 um in release 2.0) for its 88
bit rows of 0.81 um. The column lanes under the planes have 121.3 x 30.9
um, so each of the 27 bit columns has 12 boxes 4.49 x 2.58 um (3.77 um
high in release 2.0). A box holds one to three registers, since every bit
has an accumulator register but only the low bits have product and result
registers. A row lane's box has them in one or two rows, and a column
lane's box stacks them in three.

Pins
----

The pin groups keep their order, layers and shares of the die's edge. The
67 ``res_`` pins on M4 take 98.1 to 129.7 um of the west edge, 0.47 um
apart, below the residual macros. On the south edge, on M5, the five ring
pins take 17.5 to 63.1 um, the 23 clock, reset and scan pins 70.1 to 94.6
um, and the 66 ``dec_`` pins 101.6 to 168.2 um, 1.0 um apart. A ``res_``
pin has 9.8 M4 tracks of the edge, and a south pin over 20 M5 tracks, less
those under the M5 straps, which the pins avoid. No span reaches the
notch's edges.

Grid, drop and clock
--------------------

The grid keeps its layers, widths and pitches, and the supply pins stay on
the M9 straps. Scaled by the power density, release 2.0's static drop of
0.58% gave an estimate of about 0.7%. On the final layout the core draws
15.83 mW outside the macros on the workload, 0.85 mW more than release 2.0,
0.64 mW of it in the clock tree's trunk and branches, in an L 17.7%
smaller. The sign-off's drop check reads 0.70% on VDD and 0.87% on VSS,
against the limit of 3%, both worst at the clock buffer of ``u_plane_b1``
in the top row under the notch line, where the M9 straps that reach the
notch end (runs/019).

The clock trunk keeps release 2.0's options (BUFx12f, wires cut at 60 um).
Each plane macro's clock buffer sits beside the macro's clock pin and is fed
from a tap on its branch through repeaters placed from beside the tap's
driver, at most 30 um apart, so that the feed adds no long wire to the
tap's net. The tap is the point of the branch whose lead at SS over the
mean of the registers that launch into the macro, timed on the placement,
comes nearest 55 ps. The points lie 17 to 46 ps apart. The macro's inputs
need 50 ps of hold at every corner, and about 60% of the lead remains at
FF, which with the registers' clock-to-output covers the hold, so no plane
macro pin takes a hold buffer. The write paths into the macros have over
300 ps of setup slack at SS and the reads over 580 ps, so the lead costs no
setup that matters. On the final layout the leads are 55.1 to 70.0 ps at SS
and 32.6 to 41.0 ps at FF (runs/018). The residual macros are written from
the ports and stay with their registers.

Every pin of the tree must read 55 ps or less at SS, 5 ps inside the limit.
The tree's leaves are built to 45 ps on the placement's estimate, and the
route stage sizes up a tree buffer that drives a pin over 45 ps at SS on
the global routes, since a routed leaf net of 14 loads over 33 um read
56.2 ps. On the first full layout, whose macro feeds were a single repeater
halfway, 15 pins of the tree read over 55 ps, up to 63.6 ps, all but one on
a leaf net that also took the feeds of three macros.

The ECO keeps 8 ps of hold margin on the extracted wires, the 6 ps kept for
a top plus the largest gap seen between the flow's extraction and the
sign-off on three layouts of the release, 1.6 ps (runs/018).

Spare cells
-----------

Eight spare groups, one a unit, are placed at the median of the unit's
registers in release 3.0's own placement, as release 1.1 placed its groups
on release 1.0. Each group has a tie cell, two scan flops and two each of
NAND2, NOR2, INV and BUF, and one AOI22.
