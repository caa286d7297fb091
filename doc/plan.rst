Rimbey-BP slice specification
=============================

Rimbey-BP is one slice of a helical cone-beam backprojector. A slice holds a
tile of 512 voxel columns by eight z-slices in two accumulator SRAMs. For every
view of its projection stream it adds the weighted, bilinearly interpolated
detector sample to each voxel of the tile that lies inside the Pi-window. A
finished tile is read out on the voxel stream. The processor carries sixteen
slices, which share one projection stream and reconstruct sixteen tiles side by
side.

The block ``bp_slice`` is hardened on ASAP7 as one flat macro of about 50,000
standard cells and ten SRAM macros. It closes at 1.2 GHz at the SS corner
(0.63 V, 100 C) with hold checked at FF, cycle for cycle with the 1.0 GHz
grade of release 1.3. This page is the reference for the
function, the number formats and the implementation. Ports and registers are in
the interface specification, and the results of the plan review are in the
review table.

Notation
--------

Every quantity is a two's complement or unsigned integer of the stated width.
A fixed-point value Qm.f has f fractional bits. ``a >>> k`` is an arithmetic
shift right, which rounds towards minus infinity. ``clamp(a, lo, hi)`` limits a
to the closed range. ``sat16``, ``sat24`` and ``sat32`` clamp to the signed
range of that width. Intermediate products are exact, and every rounding or
truncation is stated where it happens.

Tile and voxels
---------------

A tile holds 512 columns, 32 in x by 16 in y, and eight z-slices. Column n
(0 to 511) has x = n mod 32 and y = n div 32, so x runs fastest. Voxel (n, k)
is z-slice k (0 to 7) of column n. The geometry is given in voxel units, in
which the voxel pitch is 1 in x, y and z.

The tile is placed by registers of the slice:

=============  ======  ==============  ===============================================
Register       Width   Format          Meaning
=============  ======  ==============  ===============================================
TILE_X0        12      signed          x of column x = 0, in voxels
TILE_Y0        12      signed          y of column y = 0, in voxels
TILE_Z0        16      signed Q12.4    z of slice 0, in voxels
SLICE_PITCH    12      unsigned Q4.8   z distance between slices (DZ)
SOURCE_RADIUS  12      unsigned        source to rotation axis (R), in voxels
COLUMN_SCALE   12      unsigned        source to detector distance in column pitches
                                       per voxel (DU)
ROW_SCALE      12      unsigned        the same in row pitches per voxel (DV)
CENTER_COLUMN  18      unsigned Q10.8  detector column of the central ray (UC)
CENTER_ROW     18      unsigned Q10.8  detector row of the central ray (VC)
ROW_TILT       12      signed Q0.12    detector rows per column of the helical tilt
SLICE_INDEX    4       unsigned        which window column of the header is this
                                       slice's
=============  ======  ==============  ===============================================

Projection stream
-----------------

A view is one packet on the projection stream, sent once for all sixteen
slices. Beats are 128 bits wide. The packet has three header beats, then two
beats for each of its C detector columns, with ``s_proj_tlast`` on the last
beat, so a packet of C columns has exactly 3 + 2C beats.

==========  ===========  ===================================================
Beat        Bits         Field
==========  ===========  ===================================================
0           15:0         ANGLE, source angle, unsigned fraction of a turn
0           31:16        SOURCE_Z, axial source position zs, signed Q12.4
0           47:32        ROW_ORIGIN, detector row of packet row 0, unsigned
0           63:48        C, number of detector columns in the packet
0           64           FIRST, first view of a tile
0           65           LAST, last view of a tile
0           127:66       reserved, sent as zero and ignored
1           16i+15:16i   WINDOW_COLUMN of slice i, for i = 0 to 7
2           16i+15:16i   WINDOW_COLUMN of slice 8 + i
3 + 2c      16r+15:16r   sample of row r (0 to 7) of packet column c
4 + 2c      16r+15:16r   sample of row 8 + r of packet column c
==========  ===========  ===================================================

Samples are 16-bit signed. Packet column c is detector column c, and packet
row r is detector row ROW_ORIGIN + r. The slice keeps the 65 packet columns
WINDOW_COLUMN to WINDOW_COLUMN + 64 of its own SLICE_INDEX, and discards every
other sample beat at full rate. Window column j (0 to 64) is packet column
WINDOW_COLUMN + j, and S(r, j) is its sample of packet row r.

A packet is well formed when 1 <= C <= 510, WINDOW_COLUMN + 65 <= C for this
slice, and ``s_proj_tlast`` is set on beat 2 + 2C and on no earlier beat. The
slice checks this itself. A malformed packet is discarded as a whole, sets
STATUS.PACKET_ERROR and changes no accumulator:

* C of 0 or above 510, or a window that ends beyond C: the packet is discarded
  up to its ``s_proj_tlast``.
* ``s_proj_tlast`` before beat 2 + 2C (short packet): the packet ends there.
* no ``s_proj_tlast`` on beat 2 + 2C (long packet): the beats that follow are
  discarded up to the next ``s_proj_tlast``.

The slice keeps track of packet boundaries whenever it is out of reset,
whether enabled or not, and every beat with ``s_proj_tlast`` ends a packet.
A system reset asserts ``rst_n`` and ``hresetn`` together and resets the source
as well, so the next beat is taken as header beat 0. A compute reset alone
keeps the position in the packet: if it falls inside a packet, the rest of that
packet is skipped up to its ``s_proj_tlast`` without any check, like a packet
whose header beat 0 is taken while CTRL.ENABLE is clear. It is never used,
sets no STATUS.PACKET_ERROR and is not counted as malformed, and the slice
starts work at the next packet with FIRST once software has enabled it. The
loader tells the two resets apart by ``hresetn``, which a fourth reset
synchronizer brings into the ``clk`` domain (Clocks and resets).

Views and tiles
---------------

A packet is every beat up to and including the next ``s_proj_tlast``. A packet
whose header beat 0 is taken while CTRL.ENABLE is clear is skipped to its
``s_proj_tlast`` without any check. A packet whose header beat 0 is taken while
ENABLE is set is checked, and it is used when it is well formed and either has
FIRST set or finds a tile open. FIRST, LAST and the abandoning of a tile act at
the last beat of a used packet, so the FIRST and LAST of a malformed packet
never open, close or abandon a tile.

A used packet with FIRST opens a tile. A used packet with FIRST while a tile is
open abandons that tile, whose sums are never sent. The view whose packet has
LAST closes the tile. Once that view has been accumulated the tile is drained,
and STATUS.TILE_DONE is set when the drain's last beat has been taken. A packet
with both FIRST and LAST is a tile of one view. A well formed packet without
FIRST that finds no tile open is discarded without an error. The walk of a new
tile's first view starts after the previous tile's drain has ended.

A view is committed to its slot, and the slot parity toggles, once its last
words are written. Every committed view is walked, even when its tile is
abandoned later, and VIEW_COUNT counts every walked view.

Clearing ENABLE while no used packet is in progress abandons the open tile at
once. A clearing during a packet that header beat 0 showed to be used is kept
until that packet's ``s_proj_tlast``, even if ENABLE is set again before then
(a write of 0 and then one of 1 within the packet), and also when the packet
has proved malformed and is being discarded. At that beat the open tile is
abandoned unless the packet closed it, in which case the tile drains as usual,
and the next packet's header finds no tile open. Views already committed are
still walked. After ENABLE is set again the slice waits for a used packet with
FIRST.

Column geometry
---------------

The column geometry unit computes the sine and cosine of the view's angle once
per view, then the following quantities for each column, in this order.

Sine and cosine
~~~~~~~~~~~~~~~

The quadrant is q = ANGLE[15:14] and the residual angle is a = ANGLE[13:0]. A
16-step CORDIC in rotation mode turns a vector by a. The residual is held in
units of 2^-20 turn and the vector has 16 fractional bits:

* start: x = 39797 (the CORDIC gain 0.607253 times 2^16), y = 0, z = a * 16;
* step i = 0 to 15: if z >= 0, then x, y, z become x - (y >>> i),
  y + (x >>> i), z - T[i], else x + (y >>> i), y - (x >>> i), z + T[i],
  where all three use the values from before the step;
* T = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163,
  81, 41, 20, 10, 5 (atan(2^-i) in units of 2^-20 turn, rounded).

x and y fit in 18 bits signed, z in 19. The quarter-turn results are
c = sat16(x >>> 1) and s = sat16(y >>> 1), in Q1.15. The quadrant then gives
(cos, sin) = (c, s) for q = 0, (sat16(-s), c) for q = 1, (sat16(-c), sat16(-s))
for q = 2 and (s, sat16(-c)) for q = 3.

Per column
~~~~~~~~~~

======  ===================================================  ========  =======
Name    Definition                                           Width     Format
======  ===================================================  ========  =======
X       TILE_X0 + x                                          13 s      integer
Y       TILE_Y0 + y                                          13 s      integer
d       (X * cos + Y * sin) >>> 7                            23 s      Q.8
t       (Y * cos - X * sin) >>> 7                            23 s      Q.8
L       clamp(R * 256 - d, 65536, 524287)                    20 u      Q.8
q       floor(2^35 / L), the reciprocal source distance      20 u      Q.27
mu      (DU * q) >>> 12                                      20 u      Q.15
mv      (DV * q) >>> 12                                      20 u      Q.15
u       sat24(UC + ((t * mu) >>> 15))                        24 s      Q.8
step    min((DZ * mv) >>> 15, 65535), the row step           16 u      Q.8
v0      sat24(VC + ((zd * mv) >>> 11)                        24 s      Q.8
        + ((ROW_TILT * (u - UC)) >>> 12))
rw      min((R * q) >>> 13, 65535)                           16 u      Q2.14
w       min((rw * rw) >>> 14, 65535), the distance weight    16 u      Q2.14
======  ===================================================  ========  =======

The widths are upper bounds. d and t fit 22 bits, L fits 19 bits, cos and sin
lie in -32767 to 32767, and step never exceeds 65503, so its clamp never acts.

Here zd = TILE_Z0 - SOURCE_Z (17 bits signed, Q.4). L is the distance from the
source to the voxel column along the central ray, t is its lateral position,
u is its detector column, v0 is the detector row of z-slice 0 including the
helical tilt, and w = (R / L)^2. The clamp of L keeps the reciprocal within 20
bits and is reached only by a geometry that puts a voxel within 256 voxels of
the source, or beyond 2048.

Pi-window table
~~~~~~~~~~~~~~~

The Pi-window bounds are a piecewise-linear function of the detector column,
with 32 entries PI_TABLE[i] = {HI_i, LO_i} of two 16-bit unsigned Q8.8 detector
rows, at columns 16i. For the column u:

* uu = clamp(u, 0, 131071), 17 bits;
* i = uu[16:12], j = min(i + 1, 31), f = uu[11:4] (8 bits);
* lo = LO_i + (((LO_j - LO_i) * f) >>> 8) and
  hi = HI_i + (((HI_j - HI_i) * f) >>> 8), each 17 bits signed, although
  both always lie in 0 to 65535.

The sine and cosine of a view are computed when its last header beat is taken,
and the geometry registers must not change from then until the view's last
column has been computed. Both are ensured by the rules for slots and for
writes to the geometry registers.

Lanes
-----

Each voxel (n, k) takes the values of its column and:

* v = v0 + k * step (26 bits signed, Q.8);
* vl = v - ROW_ORIGIN * 256 and ul = u - WINDOW_COLUMN * 256;
* the voxel is kept when lo <= v <= hi, 0 <= vl < 3840 and 0 <= ul < 16384,
  and is dropped otherwise;
* for a kept voxel, r = vl >>> 8 (0 to 14), fv = vl[7:0], c = ul >>> 8 (0 to 63)
  and fu = ul[7:0].

The interpolation of a kept voxel uses the 2x2 neighbourhood of samples
s00 = S(r, c), s01 = S(r, c + 1), s10 = S(r + 1, c) and s11 = S(r + 1, c + 1):

* a = s00 * 256 + (s01 - s00) * fu, 24 bits signed;
* b = s10 * 256 + (s11 - s10) * fu, 24 bits signed;
* p = a * 256 + (b - a) * fv, 32 bits signed;
* e = p * w, 48 bits signed;
* the contribution is e / 2^24 rounded to the nearest integer, ties to even:
  with g = e >>> 24 and m = e mod 2^24, it is g + 1 when m > 2^23 or when
  m = 2^23 and g is odd, and g otherwise.

a equals s00 * (256 - fu) + s01 * fu exactly, and the same holds for b and p, so
no width is exceeded. The contribution always fits in 24 bits signed, because
the magnitude of p is at most 2^31 and w < 2^16. It is the sample times the
weight with six fractional bits. A dropped voxel contributes 0.

Accumulation and drain
----------------------

Every voxel of the tile has a 32-bit signed sum. The first view of a tile sets
each sum to its contribution, sign-extended, so no clearing pass is needed. Every
later view adds the contribution with saturation to the range -2^31 to
2^31 - 1. A dropped voxel therefore writes 0 in the first view and leaves its
sum unchanged afterwards.

From release 1.2, a saturating sum sets STATUS.SATURATED. The overflow of each
of the eight adders is the difference of the top two bits of its 33-bit total.
It is captured on the free-running ``clk`` in every cycle, together with the
sum's valid and the parity of the count of enabled cycles, and is used only in
the cycle after an enabled edge with a valid sum, which is the cycle in which
the parity differs from its capture. The result is registered once more and
reaches STATUS one cycle later, two ``clk`` cycles after the edge that
registered the sum for its write. A total formed while the pipeline waits is
never counted, and a sum that waits is counted once. The change is made in
metal on the release 1.1 layout, through its spare cells (see the ECO
procedure).

Column n lives in accumulator bank n mod 2 at address n div 2. Its 256-bit word
holds z-slice k in bits 32k + 31 to 32k.

The drain sends the 512 words in the order n = 0 to 511, each as two beats on
the voxel stream: bits 127 to 0 (z-slices 0 to 3) first, then bits 255 to 128
(z-slices 4 to 7). A tile is 1,024 beats, with ``m_vox_tlast`` on the last.

Memories
--------

================  ================  ======  ===================================
Memory            Macro             Count   Word
================  ================  ======  ===================================
Row bank b        fakeram_256x64    8       2x2 sample neighbourhood
Accumulator bank  fakeram7_256x256  2       eight 32-bit sums of one column
================  ================  ======  ===================================

Both macros read and write one word per cycle on one port. A write replaces the
word. Read data is valid in the cycle after the read. The design never reads and
writes one macro in the same cycle, so read data during a write is never used.

A macro is selected only for a real access: a row bank for a lane's request that
the crossbar grants or for a loader write, and an accumulator bank for a walk
read in a cycle in which the pipeline advances, for the first cycle that
presents a sum for its write, or for a drain read. A stall therefore repeats
no accumulator access, and a request already served in a stall is not read
again. A word held by the crossbar is never used in place of a read,
because the loader can refill its slot. Read data is taken only in the cycle
after its macro was selected.

Word (r, c) of a view, for packet row r (0 to 15) and window column c (0 to 63),
holds S(r, c) in bits 15 to 0, S(r, c + 1) in bits 31 to 16, S(r + 1, c) in bits
47 to 32 and S(r + 1, c + 1) in bits 63 to 48, where row 16 reads as zero. It is
stored in row bank r mod 8 at address slot * 128 + (r div 8) * 64 + c. The slot
is the parity of the count of views loaded since reset. A view fills 1,024
words, 128 in each bank.

Data flow and pipeline
----------------------

The projection loader parses the stream, keeps the previous window column, and
forms the 16 neighbourhood words of window column c once columns c and c + 1
have arrived. A view may be loaded only into a free slot. A slot becomes free
when the last column of the view that used it has passed the crossbar, so the
loader holds ``s_proj_tready`` low at a header while the next slot is busy.

The sequencer walks the 512 columns once per view, starting a column every
8 / LANES cycles. In phase p of a column (0 to 8 / LANES - 1), lane l handles
z-slice k = l + LANES * p. The column geometry unit delivers one column per
cycle at most.

Each lane computes v and the drop decision, and registers a bank request (bank,
address, fractions). The crossbar compares the registered requests of all lanes
in one cycle. Requests for the same word are served together. Requests for two
different words of one bank conflict: the request of the lower row, which is
the lower lane, is served first, and the stall raised in that cycle reaches every pipeline enable of the
compute datapath in the same cycle. The stall drives the clock gates of the
pipeline stages, so its fanout is tens of gates.

The macro's output is valid only in the cycle after the read. Each lane has a
capture register that loads in the cycle its word lands, stalled or not, and a
served mask in the crossbar records which lanes hold their word. The capture
registers and the served mask are clocked by gates that the stall does not
close. The mask clears when the request stage advances.

The loader writes a bank in a cycle in which no lane reads it. Its buffer holds
one column of words, at most two for each bank. When the buffer still holds
words and the beat that completes the next column is offered, or was offered in
the previous cycle, the loader takes priority for that cycle: it writes one
word into every bank that holds one, and a lane that needs a bank being
written stalls as in a conflict. The beat that completes a column is taken only
when each bank holds at most one word after that cycle's writes. The loader
therefore holds the stream for at most one cycle per column, and a 65-column
window costs at most about 130 stall cycles per view. Header beats 0 and 1 are
always taken. Header beat 2 of a packet that header beat 0 shows to be used
(ENABLE set, C from 1 to 510, FIRST or a tile open) is held while the slot for
its view is still being walked or the previous view is not yet committed,
whatever its window or length then shows. If the next view is not loaded when
the walk reaches it, the walk waits, which is a bubble and not a stall.

The slice is idle (STATUS.IDLE) when no used packet is in progress, no words are
pending in the loader, no view is committed, being walked or in the pipeline,
and no drain is pending or running.

The accumulator reads the column's word, adds the eight contributions and writes
the word back. Reads are issued only on even and writes only on odd cycles of a
free-running count of enabled cycles, and the walk starts a column only on an
even count. A bubble of any length therefore never puts a read and a write on
one bank in the same cycle, which an assertion in the accumulator bank wrapper
checks. After the last view of a tile has been written, the drain reads the
512 words and sends them. The walk of the next tile starts after the drain,
while the loader may already load its first view.

The stall is the conflict and never the domain's reset. Every clock-gate enable
is the functional enable or the reset, so a synchronous reset reaches every
register, even from an unknown start.

Throughput
----------

A voxel visited for one view is one update, whether dropped or added. The rate
is the number of updates divided by LANES and by the cycles from the first
projection beat accepted to the last voxel beat accepted. It must reach 0.7 on
the sustained workload, which sends shared packets of sixteen slices with
C = 256.

The cycle model of the reference model counts the workload's cycles with the
pipeline rules above, for the 16 views of the bench's workload (C = 256, row
steps 1.23 to 1.38 rows):

=====  ======  ========  ======  ======  =====  ======  =====  ======  =====
LANES  Walk    Conflict  Loader  Parity  First  Bubble  Drain  Total   Rate
=====  ======  ========  ======  ======  =====  ======  =====  ======  =====
2      32,768  0         1,888   1       331    0       1,024  36,012  0.910
4      16,384  0         1,890   1       331    6       1,024  19,636  0.834
8      8,192   2,662     1,888   8,192   331    0       1,024  22,289  0.368
=====  ======  ========  ======  ======  =====  ======  =====  ======  =====

The table is the architectural count, and the register-level count of the
reference model, which the RTL matches and the bench's workload run measures
(sign-off, run 7), is 19,243 cycles at LANES = 4 (0.8514).

At LANES = 8 a column lasts one cycle, so the rule that columns start on an even
count of enabled cycles costs a cycle for every column (the parity column), and
the eight rows of a column span seven row steps, so two rows share a bank at
every column. LANES = 2 and 4 reach 0.7. The first synthesis of the whole slice
at LANES = 4 gives 47,851 cells, of which the four lanes take 20,748 (about
5,190 each). Two lanes fewer would leave about 37,500 cells, by subtraction and
not by synthesis, so LANES = 4, the value nearest 50,000
cells, is chosen.

Clocks and resets
-----------------

=========  ========  ===============================================
Clock      Period    Logic
=========  ========  ===============================================
clk        0.832 ns  everything but the AHB-Lite bridge
hclk       2.000 ns  the AHB-Lite bridge, ``irq``
=========  ========  ===============================================

The 1.2 GHz grade runs ``clk`` at 832 ps. Its limit is 833 ps, but half of
833 ps is not a whole picosecond at the simulator's resolution, so the
constraints, the design description and the testbench use 832 ps, and the
testbench and the power runs see the real ratio of 2.4 ``clk`` cycles to one
``hclk`` cycle. Release 1.3, the 1.0 GHz grade, runs ``clk`` at 1.000 ns.

The two clocks are asynchronous. Both resets are active low, asserted
asynchronously and released synchronously through one reset synchronizer per
domain. A third reset synchronizer, clocked by ``hclk`` and cleared by
``rst_n``, catches a compute reset for the bridge, and its output passes two
more ``hclk`` flip-flops before use. A fourth, clocked by ``clk`` and cleared
by ``hresetn``, shows the loader whether a compute reset is part of a system
reset. The eight flip-flops of the four reset synchronizers are the only ones
with an asynchronous control, and the only ones that are not scan flops. Every other flip-flop has a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous reset. In ``test_mode`` the
reset synchronizers are bypassed.

Each wire between the domains is bounded by a maximum delay, which follows from
the order in which the RTL loads and takes it:

- The request and its held fields (address, direction, write data) leave the
  bridge at one ``hclk`` edge. The compute side takes the fields at the third
  ``clk`` edge after the first stage of the request's synchronizer samples it:
  the second stage passes it on at the next edge, and the access registers load
  at the edge after that. The fields therefore have two ``clk`` periods, 1.664
  ns, after the request is first sampled.
- The acknowledge rises at the ``clk`` edge that loads the held answer (read
  data and error flag). The bridge takes the answer at the third ``hclk`` edge
  after its synchronizer first samples the acknowledge, at least 4.0 ns later.
- The interrupt request and the compute-reset flag are single bits through
  two-stage synchronizers, and no other wire is taken with them.
- The fabric reset reaches the loader through the clear of its ``clk``
  synchronizer and is used only while the compute reset is asserted, which
  lasts two ``clk`` edges at least after ``rst_n`` rises. A system reset asserts
  ``hresetn`` while ``rst_n`` is asserted, so the synchronizer's output is low
  at those edges whatever the order of the two releases. A fabric reset alone
  changes no register of the compute domain, apart from one case: ``rst_n``
  asserted less than three ``clk`` cycles after ``hresetn`` rises, or
  ``hresetn`` asserted less than three ``clk`` cycles after ``rst_n`` rises,
  may also be taken as a system reset, because the synchronizer's output is
  still low, or falls, at an edge at which the compute reset still holds the
  loader.
- The compute reset asserts through the clear of its synchronizer and reaches
  every synchronous reset and clock-gate enable of the domain. It is held for
  two ``clk`` edges at least, and its release is synchronous.

A bound of 1.0 ns on every crossing and reset wire leaves 0.66 ns of the
tightest of these, the held request fields, and bounds the latency of every
single-bit crossing. The bounds are the same at both grades.

Floorplan
---------

The outline is a rectangle 1.4 times as wide as it is high, sized so that the
standard cells and the macros fill 52% of the core less the keep-out. Core and
die are one. At RTL freeze the synthesized cells, with every flip-flop counted
at the area of its scan twin, took 7,683 um2 and the ten macros 11,204 um2, so
the core is 18,887 / 0.52 + 625 = 36,946 um2. Its width, sqrt(36,946 x 1.4),
snapped to the 0.054 um site, is 227.448 um, and its height, snapped to the
0.270 um row, is 162.540 um (36,969 um2). The outline is fixed at these values.
The 1.2 GHz grade's synthesis, with its own margins, builds faster and larger
cells, which fill the outline to about 54% before placement.

The 25 by 25 um keep-out at the north-east corner has no rows, a placement
blockage, and obstructions on M1 to M7. Only the M8 and M9 straps cross it.

========================  ============  ===========  ==========================
Macro                     Lower left    Orientation  Pins face
========================  ============  ===========  ==========================
Row banks 0, 2            north edge    MY           east, into their channel
Row banks 1, 3            north edge    R0           west, into their channel
Row banks 4, 6            south edge    MY           east, into their channel
Row banks 5, 7            south edge    R0           west, into their channel
Accumulator bank 0        (129.1, 0)    MY           east
Accumulator bank 1        east edge     R0           west
========================  ============  ===========  ==========================

The plan's places are scaled with the width (x = 0, 31.8, 57.6 and 89.4 um for
the row banks), snapped to the placement grid, and the north banks are placed
on the M4 track pitch so that the router reaches their M4 pins. Each facing
pair of row banks leaves a 15.0 um channel for its wrappers, and the two
accumulator banks leave a 31.8 um channel for the accumulator. The 9.1 um gaps
between the backs of two row banks have no rows and are blocked. The stream
pins are on the west and east edges, the voxel pins between accumulator bank 1
and the keep-out, and the configuration, clock, reset and test pins on the
south edge, on M5 to M7 where a macro lies under them.

The compact outline
~~~~~~~~~~~~~~~~~~~

Release 1.5 is a derivative of release 1.4 in a smaller outline, for a
processor floorplan of sixteen slices that the full outline does not fit. Its
RTL, clock, macros, ports, pin edges and order, register map, keep-out and
supply layers are release 1.4's, and its hand-off cell is ``bp_slice_compact``.
The requirement above, 52% at RTL freeze, remains the outline of releases 1.0
to 1.4. The compact outline has its own requirement: a 1.4:1 rectangle of at
most 31,500 um2, 14.8% less than the full outline. At 3,888 sites by 555 rows
it is 209.952 by 149.850 um (31,461 um2). Release 1.4's cells (about
8,570 um2 after synthesis) and the macros fill 64% of its rows less the
keep-out, against 54% in the full outline.

Every cell's M1 supply pin reaches 0.009 um past its row, so a row on the
south or north die edge would put shapes outside the outline. The core is
therefore inset from the die by one row (0.270 um) at the south and north
edges, and no shape of the GDS lies past the outline. The 25 by 25 um keep-out
sits at the new north-east corner.

====================  =======================  ===========  ==========================
Macro                 Lower left (um)          Orientation  Pins face
====================  =======================  ===========  ==========================
Row banks 0, 2        (0, 107.568) and         MY           east, into their channel
                      (57.564, 107.568)
Row banks 1, 3        (31.752, 107.568) and    R0           west, into their channel
                      (89.370, 107.568)
Row banks 4 to 7      as 0 to 3, y = 0.288     as 0 to 3    as 0 to 3
Accumulator bank 0    (119.400, 0.288)         MY           east
Accumulator bank 1    (176.688, 0.288)         R0           west
====================  =======================  ===========  ==========================

The row banks keep release 1.4's places. The macros sit on the M4 track pitch
inside the core, so the south ones start at 0.288 um. Accumulator bank 1 is
flush with the east edge. Bank 0 leaves a 24.0 um channel for the
accumulator's adders and a 13.3 um gap beside row bank 7, which is left open
to cells. The plan's first sketch, a 30 um channel with bank 0 at 113.4 um,
leaves that gap 7.3 um wide, and gaps under 12 um are blocked; its layout met
setup by less and its clock reached the latest register 5 ps later. The
bridge and the register file are placed by the placer next to the AHB pins,
between row banks 4 and 5 and north of them, with their ``clk`` spare cluster.

Pins keep their edges, order, layers and widths. Because the SRAMs block M1 to
M4, an M4 pin on the west or east edge lies only in the edge's free span,
outside every macro that reaches the edge and its 2 um halo: on the west edge
44.3 to 105.6 um, on the east edge 86.3 to 124.9 um. The west pins come in
three groups and the east pins in one. Each group keeps its own spacing and
is moved along its edge as a whole, by a multiple of 0.192 um that keeps the
M4 and M6 pins on their tracks and the M6 pins clear of the M6 straps. The
west groups move by +0.768, -9.024 and -14.784 um and the east group by
+0.768 um. South pins keep their places. ``flow/pins_compact.tsv`` is
generated from release 1.4's table by ``scripts/pin_table_compact.py``.

The supply grid keeps release 1.4's layers and widths. The static drop at the
dense activity must stay at most release 1.4's 1.87% on VDD and 1.58% on VSS,
because the integration notes gave the chip its share of the 3% from those
figures. At release 1.4's 21.6 um mesh pitch the compact layout read 1.83% on
VSS, so its M7, M8 and M9 straps lie every 16.2 um (three M6 pitches). The M9
straps of both nets alternate 8.1 um apart from 2.4 to 204.9 um, each inside
the outline. The M6 straps (and the M8 straps that follow them) start
0.569 um further north than in the full outline, where the moved pin groups
leave them room.

The clock tree of the compact outline clusters 35 sinks within 80 um to a
leaf, against 30 within 60 um in the full outline. With the full outline's
clustering the denser die took 768 tree buffers against 612, mostly in the
lanes' gated branches, and the walk's energy per update rose 3.6%. Its early-leaf
span is 34 ps, the plan's 40 ps of skew less the 6.0 ps that routing added to
the tree's estimate on this layout.

Power grid
----------

The standard-cell rails are on M1 and M2. M5 straps (0.12 um every 5.4 um) and
M6 straps (0.288 um every 5.4 um) cover the core and the macros and reach the
macros' M4 supply pins. M8 and M9 form a mesh of 1.6 um straps every 21.6 um,
with the block's supply pins on M9. M6 and M8 both run east to west, so narrow
M7 straps (0.544 um every 21.6 um) cross both and join them. A via stack along
the whole overlap of an M6 and an M8 strap would leave an M7 shape wider than
the 640 nm that the kit's rules allow on M7. The straps stop at the keep-out.

The static drop must stay within 3% of 0.70 V (21 mV) on each rail at TT, with
the workload's power and 1.5 mW for each row bank and 4 mW for each accumulator
bank added to the macros' own figures. Because the block's drop adds to the
chip's, the processor must budget its own grid to the rest.

Clocks and test
---------------

The clock trees are built of RVT buffers from the south clock pins. The SRAM
clock pins hang on the register tree about 40 ps early at FF, so that every
SRAM input meets its 50 ps hold time with few buffers. Every clock gate is an
``ICGx1`` cell behind the ``bp_clock_gate`` wrapper, with ``scan_en`` as its
test enable.

The planning targets at SS are 350 ps of insertion delay at the latest register
and 40 ps of skew. A first estimate of 300 ps assumed six cells between the
clock pin and a register. The routed tree has seven on every branch: the root,
a trunk buffer, a regional buffer, the group's clock gate, and two or three
levels below the gate, at 30 to 46 ps a cell at SS. Cloned gates, moved gates
and clock wires on M6 and M7 did not remove a level (run 5 in the run records),
and LVT buffers would meet 300 ps only by leaving the RVT tree that the rest of
the product uses, so the target allows for the seventh cell. From release 1.3
the tree builder clusters the sinks, 30 to a leaf buffer within 60 um, and
builds the trunk of ``BUFx16f`` alone. Without both, weaker trunk buffers and
a second level below the larger gates gave some branches an eighth cell (364 ps
with release 1.2's pins). The 1.2 GHz grade's layout, with 9,374 sinks and
about 65,000 cells, has eight cells on its longest branches, root, trunk and
regional buffers, a leaf buffer, the gate and two cells below it. With leaf
buffers sized by their load it read 357 ps at the latest register, over the
target, and none of eleven settings of the tree builder met both 350 ps and
40 ps of skew (run 14 in the run records). The leaves of the gated branches
were the slowest stage, so from release 1.4's second layout every leaf buffer
is a ``BUFx16f`` as well. That alone left leaves with few sinks, and gates
that drive their registers themselves, well ahead of the rest (42 ps of
skew), so the clock tree stage then puts one more ``BUFx16f`` ahead of the
registers of each leaf whose latest register comes more than 34 ps before the
clock's latest: before a leaf buffer, or on a gate's output, so that no gate
moves. The release reads 346.8 ps at the latest register and 36.9 ps of skew
at SS, with 20 such buffers (run 15).

Where the tree builder ends some branches later than the rest, their cells take
the LVT twin, which has the same footprint and pins. At the tree stage this is
done for the buffers of every branch whose registers all arrive more than
10 ps after the mean register at SS (the compact outline from release 1.6, both
outlines from release 1.7). Gates keep RVT there, because the repair after the
tree rebuilt a branch behind an LVT gate for data. On the routed full outline,
where no repair rebuilds a clock branch, the ECO stage does the same for the
buffers and gates of every branch whose registers all arrive more than 5 ps
after the mean, before it repairs setup and hold (release 1.7, run 20).

Hold at FF is padded to 6 ps after routing. Flat timing at the top reads hold
inside an ASAP7 block 4 to 6 ps worse than the block alone, so the block keeps
at least 5 ps at sign-off, and the layout's own timing reads about 0.4 ps less
than sign-off's.

Hold repair adds the kit's RVT delay cells, ``HB1xp67`` to ``HB4xp67``, as
well as buffers. Every other repair keeps to the drives above the weakest,
which also bars the delay cells, so hold repair alone may use them. For a like
delay, ``HB1xp67`` takes less than half the internal energy of ``BUFx2`` a
transition and has a smaller input, so the hold cells of the full outline draw
half the power over the workload's walk that its hold buffers drew with
buffers alone (release 1.8, run 21).

Every flip-flop but the eight of the four reset synchronizers is a scan flop.
The chains are stitched by placement after a first global placement: chains 0
to 7 in the ``clk`` domain, balanced within 5%, and chain 8 in the ``hclk``
domain. The spare flip-flops are on the chains of their domain. No chain ends on the first stage of a synchronizer.

Pipeline clock gates
--------------------

Each register rank of the compute pipeline loads only when its data is new. A
data rank has a clock gate of its own, enabled by ``advance`` (the inverse of
the stall) and the registered valid of the rank before it. The valid flags, the
count parities, the sequencer's walk state and the phase counters sit on gates
enabled by ``advance`` alone, so that a flag can clear, a walk can start and the
read and write parities of the accumulator always move together. Every enable
is also forced by the reset, so a synchronous reset reaches every register.

The stall therefore reaches 76 gate enables and one further net, the walk read
of the accumulator banks. No register stage lies between the stall and any of
them. The valid terms come from registers, so the stall's own logic is
unchanged. Release 1.2 had 20 such enables: four group gates on ``advance`` in
the column geometry unit, a front and a back gate on ``advance`` and a column
gate on ``advance`` and ``column_valid`` in each lane, one gate on ``advance``
in the sequencer and one in the accumulator, and the accumulator's two phase
gates.

A dropped voxel contributes zero. Its zero is data, because the accumulator
adds every lane of every walked column, so the contribution register stays on
the ``advance`` gate and clears in every advancing cycle without a kept product.
The ranks behind the request stage load only for kept voxels, so the
interpolation multipliers and the weight multiplier see no new operands for a
dropped voxel or a bubble, and no operand is gated by logic.

The ranks at LANES = 4 are listed below. Bits are per instance, and each stage
of the column geometry unit includes its 10-bit column tag.

=========  =========================================  ========  ========================================
Unit       Rank                                       Bits      Gate enable with ``advance``
=========  =========================================  ========  ========================================
colgeom    stage 1, column tag                        10        ``in_valid`` (the walk's column)
colgeom    stage 2, d and t                           54        valid of stage 1
colgeom    stage 3, L and t                           51        valid of stage 2
colgeom    stages 4 to 9, reciprocal steps and t      73 to 88  valid of the stage before
colgeom    stage 10, q and t                          52        valid of stage 9
colgeom    stage 11, mu, mv, rw, t, zd                105       valid of stage 10
colgeom    stage 12, scale products, step, w          95        valid of stage 11
colgeom    stage 13, u, u - UC, row terms, step, w,   136       valid of stage 12
           window entry indexes
colgeom    stage 14, tilt term, u, step, w, window    189       valid of stage 13
colgeom    stage 15, v0, u, step, w, lo, hi           122       valid of stage 14
colgeom    valid flags of stages 1 to 15              15        none
sequencer  walk state, tag valid flags, phase count   26        none
sequencer  tag stage 1 (column, first, last, slot)    12        ``column_valid``
sequencer  tag stages 2 to 10                         13 to 14  valid of the stage before
lane       row (v, vl)                                53        ``column_valid`` or the row valid
lane       column fields (ul, lo, hi, step, w, slot)  92        ``column_valid``
lane       request (bank, address, fractions, w)      43        row valid
lane       landing (fractions, w)                     32        request valid
lane       word (samples, fractions, w)               106       landing keep
lane       products across columns                    120       word keep
lane       interpolation across columns               82        keep of the products across columns
lane       products across rows                       80        keep of the interpolation across columns
lane       interpolation across rows                  48        keep of the products across rows
lane       weight partial products                    144       keep of the interpolation across rows
lane       valid flags, row phase, contribution       35        none
accum      parity, valids, phase decode and           7         none
           last-column flag
accum      input (tag, four contributions)            109       ``tag_valid``
accum      gathered contributions of phase p          96        the phase decode p (input valid and
                                                                input phase p, registered a stage early)
accum      sum (column, last, write word)             266       the addend's valid
=========  =========================================  ========  ========================================

The other registers of these units do not follow ``advance``. The crossbar's
served mask, landing flags and bank indices are on the free clock, and its
early and frozen words (64 bits per lane each) load in the cycle after a word
lands while the request stage is held, and in the cycle after the lane's
request leaves that stage. The accumulator's capture word loads in the cycle
after a walk read of an advancing cycle or a drain read, and its drain and
output registers load as beats move. The loader's column buffer and header
fields load on the beats that they take, and its framing, pending words and
commit fields are on the free clock, as are the sequencer's slot fields and the
column geometry unit's local copies of the geometry registers.

The 1.2 GHz grade
-----------------

The grade runs the same ranks in the same cycles as the 1.0 GHz grade. Its
changes lie within the ranks, each chosen from a table of the failing endpoints
at 832 ps grouped by unit and endpoint class (the run records).

Synthesis keeps margins of its own: 50 ps more setup uncertainty on ``clk``
than the constraints give, for the tree's skew and derate between launch and
capture, and a late cell derate of 1.10. Without them it built ripple adders
wherever its estimate, which takes the clocks as ideal, showed room, and 1,267
endpoints of release 1.3's RTL missed 832 ps.

The stream ports meet no clock gate. An input arrives 500 ps (projection) or
400 ps (voxel) after the mean clock, and a gate's clock pin lies three or four
tree cells early with an enable setup of 60 to 110 ps, so no logic at all fits
between a port and a gate enable. The loader's header, window, lower-row and
column ranks therefore open their gates on registered terms alone (``ready``
with the position, the kept flag and the half), and ``s_proj_tvalid`` selects
at their data inputs whether the beat is taken. The loader's control registers
(``ready``, ``bank_priority``, pending words, commit, framing) take their next
state for each value of ``s_proj_tvalid``, formed from registers and
``s_proj_tlast``, and the port picks one at their inputs. ``bank_priority`` is
one register, fanned out from there to the crossbar as before. In the
accumulator, the upper-half and output registers are gated while a beat waits,
and ``m_vox_tready`` selects at their data inputs whether the beat moves. The
drain's next state is formed for both values of ``m_vox_tready``. The
accumulator banks' address and the captured bank are taken from the drain
flag, which suffices because the walk of a tile waits for the previous drain
(assertion ``drain_alone``), so ``m_vox_tready`` reaches only the banks'
select pins. ``s_proj_tready`` and ``m_vox_tvalid`` keep their AND with the
reset synchronizer's output.

The stall is unchanged: the crossbar's conflict of the registered requests
reaches its gate enables and the walk read in the same cycle, through no
copy. Once synthesis kept its margins, no stall-fed enable failed at 832 ps
(the run records), so the copies that the plan allows were not built, and no
copy assertion is needed.

Within the ranks:

- The accumulator's adders form the low 24 bits by a prefix network and take
  the top byte from the base, one more or one less. The carry out of the low
  bits alone decides the top byte and the overflow, which equals the difference
  of the top two bits of the 33-bit total. The input phase is decoded a stage
  early and registered beside the input valid, and the last-column flag beside
  the sum.
- The compute side of the bridge registers a one-hot decode of the held address
  on the load that takes the write flag and data: one select for the 16 low
  registers, one for the 32 table entries, a flag for an access refused in every
  state (an unmapped address, or a write to VIEW_COUNT or TILE_COUNT) and a flag
  for a write to a guarded register. The write enables and the answer's read
  data are formed from these in the next cycle, as before, and an unmapped
  address returns the low register of its index with the ERROR response. The
  decode lies on the crossing path of the held fields, 419 ps at SS against its
  1.0 ns bound.
- In the column geometry unit the quadrant map of the sine and cosine negates
  from the bits beside the clamp. The sums of stages 3 and 13 take prefix adders
  whose clamps read the top bits of the sum, stage 12 squares 15 bits where w
  clamps, the Pi-window indexes and fraction are registered in stage 13 from
  the sum before saturation, and each step of the origin sequence takes its
  term from a register loaded a cycle ahead. TILE_Z0 and SOURCE_Z are held at
  the view's start in one shared gated pair. None of this changes when
  ``view_ready`` is set.

Spare cells
-----------

Clusters of spare cells let a logic fix be made in metal alone once the base
layers are fixed. They are inserted after the first global placement, before
the scan chains are stitched, and stay in place while the rest of the logic
spreads around them.

One cluster is placed in every 30 um square that holds at least a quarter of
the mean logic of a square, at the logic cell nearest the square's centre. A
cluster is then added at the logic cell farthest from any cluster until every
logic cell lies within 20 um of one. The clock tree later puts a buffer beside
each SRAM clock pin, so a point just outside each macro's halo at that pin is
covered too, and so is the way from each scan port along the die edge and then
straight to the nearest flip-flop of its chain's domain, within 18 um, because
repair strings repeaters along it where the port lies far from its chain.
Every standard cell must lie within 25 um of a cluster's centre,
and the rest is left for legalization and the buffers that later repair adds.
Because a site is the place of a logic cell or lies outside a halo, no cluster
starts in the keep-out, a macro halo or a blocked channel, and legalization
keeps the cells out of them. The layout of release 1.1 has 40 clusters with
1,240 cells, 2.3% of its standard cells. Release 1.3 reaches 20 um from each
site, with 5 um left for legalization and repair, and has 51 clusters with
1,581 cells, 2.8% of its standard cells.

=====  ===================  =====  =========================================
Kind   Cell                 Count  Use
=====  ===================  =====  =========================================
inv    ``INVx2`` RVT        5      polarity fixes, and a pair as a delay
buf    ``BUFx2`` RVT        3      buffering and delay
nand2  ``NAND2x1`` RVT      4      enables and decodes
nor2   ``NOR2x1`` RVT       4      enables and decodes
ao22   ``AO22x1`` RVT       3      multiplexers and AND-OR terms
oa22   ``OA22x2`` RVT       2      OR-AND terms
xor2   ``XOR2x1`` RVT       1      comparators and parity
xnor2  ``XNOR2x1`` RVT      1      comparators and parity
dff    ``SDFHx1`` RVT       4      a new state bit or a retimed signal
=====  ===================  =====  =========================================

The mix follows what the control units (bridge, registers, loader, sequencer
and crossbar) map to. Apart from the configuration registers, their logic is
mostly inverters, AND-OR and OR-AND gates of two to three terms, and two-input
gates, with few exclusive ORs. A fix to a control unit rarely needs more than a
few gates and a bit or two of state near where it applies, so four flip-flops
and 23 gates a cluster serve, at about 2% of the placed cells. Every cell is
RVT at drive 1 or 2 and outside the cells that the flow bars.

The gates' inputs are tied through tie cells of their own cluster, each with at
most 16 loads (high for NAND2 and OA22, low for the others), and their outputs
are left open. Gates, tie cells and tie nets are ``dont_touch``, so that repair,
Vt recovery and the ECO stages leave them alone. The spare flip-flops have
their data inputs tied low and are clocked from the tree of their domain. The
two clusters nearest the flip-flops of the ``hclk`` domain take ``hclk`` and
all others ``clk``. The register block lies beside the bridge, so its nearest
sites can be the two ``hclk`` clusters. Where no ``clk`` site lies within 15 um
of the centre of its ``clk`` flip-flops, a ``clk`` cluster is added at its
flip-flop nearest that centre, and the centre of a ``clk`` cluster must lie
within 20 um of it. The flip-flops are not ``dont_touch``, since the clock tree
builder stops on one that is.

The spare flip-flops join the scan chains like any other. A spare that a fix
puts to use is then already on a chain, so it stays testable without a change
to the chains, and the cost is a few more shift cycles. Each spare is named
``spare_c<cluster>_<kind>_<index>`` (``spare_c07_nand2_1``), so that an ECO
script finds the nearest free cell of a kind by name and place. The metal-only
ECO procedure is described in the Rimbey-BP slice ECO procedure.

Threshold voltages
------------------

Flip-flops and the clock tree are RVT, but for the late clock branches above.
Logic starts in LVT, with SLVT only
where timing needs it. After timing closes, a recovery step returns SLVT and
then LVT cells with slack to RVT until SLVT is at most 35% and RVT at least 30%
of the standard cells (fill, taps and decaps aside), with setup and hold still
met.
