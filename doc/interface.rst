Rimbey-BP slice interface
=========================

``bp_slice`` has two AXI4-Stream ports in the compute clock domain, an
AHB-Lite configuration port in the fabric clock domain, and the test ports. The
function behind the ports, the number formats and the packet format are in the
specification. This page gives what can be seen at the ports and registers, in
enough detail to verify the block from.

Ports
-----

=====================  ====  =====  ======  ==================================
Port                   Dir   Width  Clock   Function
=====================  ====  =====  ======  ==================================
clk                    in    1              compute clock, 0.832 ns
                                            (1.000 ns in release 1.3)
rst_n                  in    1              compute reset, active low, async
hclk                   in    1              fabric clock, 2.000 ns
hresetn                in    1              fabric reset, active low, async
s_proj_tvalid          in    1      clk     projection stream valid
s_proj_tready          out   1      clk     projection stream ready
s_proj_tdata           in    128    clk     projection stream data
s_proj_tlast           in    1      clk     last beat of a packet
m_vox_tvalid           out   1      clk     voxel stream valid
m_vox_tready           in    1      clk     voxel stream ready
m_vox_tdata            out   128    clk     voxel stream data
m_vox_tlast            out   1      clk     last beat of a tile
s_ahb_hsel             in    1      hclk    AHB-Lite select
s_ahb_haddr            in    12     hclk    byte address
s_ahb_htrans           in    2      hclk    transfer type
s_ahb_hwrite           in    1      hclk    write
s_ahb_hsize            in    3      hclk    transfer size
s_ahb_hwdata           in    32     hclk    write data
s_ahb_hready           in    1      hclk    previous transfer done
s_ahb_hrdata           out   32     hclk    read data
s_ahb_hreadyout        out   1      hclk    this subordinate done
s_ahb_hresp            out   1      hclk    ERROR response
irq                    out   1      hclk    interrupt, active high
scan_en                in    1              scan shift enable
test_mode              in    1              test mode, bypasses the reset
                                            synchronizers
scan_in                in    9              scan chain inputs (0 to 7 clk,
                                            8 hclk)
scan_out               out   9              scan chain outputs
=====================  ====  =====  ======  ==================================

In functional use ``scan_en`` and ``test_mode`` are held low.

Projection stream
-----------------

``s_proj`` is an AXI4-Stream subordinate. A beat is taken at a rising edge of
``clk`` with ``s_proj_tvalid`` and ``s_proj_tready`` both high. Header beat 2
aside, the slice takes every beat of a packet that it does not keep at full
rate. ``s_proj_tready`` is low:

* while ``rst_n`` is asserted and until the compute reset synchronizer has
  released, so no beat is taken in reset;
* at header beat 2 of a packet that header beat 0 shows to be used (ENABLE set,
  C from 1 to 510, FIRST or a tile open), whatever its window or length then
  shows, while the slot for that view is still being walked or the previous
  view is not yet committed;
* for one cycle at a sample beat when the loader's buffer still holds the
  previous column, and its writes wait for the lanes.

A slice never waits for the sixteen slices to agree. The processor gives each
slice its own ``s_proj_tvalid`` from a broadcaster with one taken flag per
slice: a slice's valid falls once it has taken the beat, and the source moves
to the next beat when all sixteen have taken it. Joining the sixteen ready
outputs into one would let a ready slice take a beat twice.

Voxel stream
------------

``m_vox`` is an AXI4-Stream manager. Once ``m_vox_tvalid`` is high, data, last
and valid stay unchanged until the beat is taken. ``m_vox_tready`` may stay low
for any time. The drain then waits, the walk of the next tile does not start,
and the loader fills both slots and then holds ``s_proj_tready`` low at the
next header. ``m_vox_tvalid`` is low while ``rst_n`` is asserted, and a reset
abandons a drain in progress.

Configuration port
------------------

``s_ahb`` is an AHB-Lite subordinate. An access is taken at a rising edge of
``hclk`` with ``s_ahb_hsel``, ``s_ahb_htrans[1]`` and ``s_ahb_hready`` high
(NONSEQ and SEQ are treated alike). Only aligned 32-bit accesses are accepted
(``s_ahb_hsize`` = 2 and ``s_ahb_haddr[1:0]`` = 0). Each access crosses to the
compute domain by a four-phase handshake, and its data phase is extended with
``s_ahb_hreadyout`` low until the compute side has answered and two more
``hclk`` cycles have passed. Those two cycles let a status flag that the access
cleared reach the ``irq`` synchronizer first, whatever the flag's new value. An
access takes about eight ``hclk`` cycles at the nominal clocks. An ERROR that the
compute side gives ends one cycle later than an OKAY, and the first access after
``hresetn`` rises takes about 46 ns, because of the bridge's own read after its
reset.

An ERROR response is the usual two cycles: ``s_ahb_hresp`` high with
``s_ahb_hreadyout`` low, then both high. An access gets ERROR and changes
nothing when:

* it is not an aligned 32-bit access;
* its address is not in the register map;
* it writes a read-only register;
* it writes a geometry or table register while the slice is not disabled
  (disabled means CTRL.ENABLE clear and STATUS.IDLE set);
* the compute domain is in reset, or the compute-reset flag is set (see
  Resets).

Registers
---------

The registers sit in the compute domain. Unused bits read as zero and ignore
writes. All registers reset to zero, so STATUS reads 0x100 after a reset
(IDLE set). Signed fields read back as written, without sign extension. Writes
to STATUS are accepted, and its read-only bits ignore them.

=======  ===============  ======  ====================================================
Offset   Name             Access  Content
=======  ===============  ======  ====================================================
0x000    CTRL             RW      bit 0 ENABLE
0x004    STATUS           W1C/RO  bit 0 TILE_DONE (W1C), bit 1 PACKET_ERROR (W1C),
                                  bit 2 SATURATED (W1C, from release 1.2),
                                  bit 8 IDLE (RO), bit 9 TILE_OPEN (RO)
0x008    IRQ_ENABLE       RW      bit 0 TILE_DONE, bit 1 PACKET_ERROR,
                                  bit 2 SATURATED (from release 1.2)
0x00C    SLICE_INDEX      RW-G    bits 3:0
0x010    TILE_X0          RW-G    bits 11:0, signed
0x014    TILE_Y0          RW-G    bits 11:0, signed
0x018    TILE_Z0          RW-G    bits 15:0, signed Q12.4
0x01C    SOURCE_RADIUS    RW-G    bits 11:0
0x020    COLUMN_SCALE     RW-G    bits 11:0
0x024    ROW_SCALE        RW-G    bits 11:0
0x028    CENTER_COLUMN    RW-G    bits 17:0, unsigned Q10.8
0x02C    CENTER_ROW       RW-G    bits 17:0, unsigned Q10.8
0x030    SLICE_PITCH      RW-G    bits 11:0, unsigned Q4.8
0x034    ROW_TILT         RW-G    bits 11:0, signed Q0.12
0x038    VIEW_COUNT       RO      bits 15:0, views accumulated since reset, wrapping
0x03C    TILE_COUNT       RO      bits 15:0, tiles drained since reset, wrapping
0x100    PI_TABLE[0..31]  RW-G    entry i at 0x100 + 4i: bits 31:16 HI, 15:0 LO
=======  ===============  ======  ====================================================

RW-G registers can be written only while the slice is disabled, and read at any
time. IDLE is set when no view is being loaded or walked and no drain is in
progress. TILE_OPEN is set from the packet that opens a tile until no tile is
open and every closed tile has been drained or abandoned. Up to three closed
tiles can be outstanding, one draining and one in each slot. TILE_DONE is
set when the last beat of a drain is taken, and PACKET_ERROR when a malformed
packet ends. Where a write clears a flag in the cycle that the hardware sets
it, the set wins and the flag stays set.

SATURATED is set when a sum that is written to an accumulator bank saturated,
that is, when the exact 33-bit total of the stored partial sum and the
contribution lay outside -2^31 to 2^31 - 1, in either direction. Only written
sums count, and each sets the flag once. The flag is set two ``clk`` cycles
after the clock edge at which the accumulator registers the sum for its write,
which is one cycle after the write. A STATUS read that returns TILE_DONE for a
tile therefore also returns SATURATED for every saturating sum of that tile,
because the drain starts only after the tile's last write. In releases 1.0
and 1.1, bit 2 of STATUS and of IRQ_ENABLE reads as zero and ignores writes.

``irq`` is high while any flag of STATUS is set with its bit of IRQ_ENABLE. It
is formed in the compute domain and synchronized to ``hclk`` in two stages, so
it follows the flags within about two ``hclk`` cycles, and it is low when a
write completes that cleared the last enabled flag or that cleared its bit of
IRQ_ENABLE. STATUS follows the events of the datapath one ``clk`` cycle late.
Where the hardware sets a flag again one ``clk`` cycle after a write cleared
it, ``irq`` can fall for one ``hclk`` cycle before that write completes, and is
high again when it completes.

Contention and order
--------------------

=========================================  ===========================================
Case                                       Outcome
=========================================  ===========================================
Two lanes request the same word of a bank  served together in one read, no stall
Two lanes request different words of one   conflict: the lower row is read first, and
bank                                       the stall holds the datapath one cycle for
                                           each further word of that bank
Loader write and lane read on one bank     the lane reads, and the loader writes in a
                                           later free cycle, unless its buffer is full
                                           and a beat is offered: then the loader
                                           writes and the lane stalls
Software clears a flag in the cycle the    the flag stays set and ``irq`` stays high;
hardware sets it                           the write completes normally
Software reads VIEW_COUNT or TILE_COUNT    the old or the new value: the order is free
as it changes
Write to a RW-G register while the slice   ERROR, nothing changes
is not disabled
CTRL.ENABLE cleared in a tile              the packet in progress and every committed
                                           view finish, and later packets are skipped
                                           while ENABLE is clear. If a packet that
                                           header beat 0 showed to be used is in
                                           progress, the clearing is kept until its
                                           ``s_proj_tlast``, even if ENABLE is set
                                           again before then (a write of 0 and then
                                           one of 1) or the packet proves malformed,
                                           and the tile is abandoned there unless the
                                           packet closed it. Otherwise the tile is
                                           abandoned at once. The next packet finds
                                           no tile open.
=========================================  ===========================================

Resets
------

Each clock domain can be reset alone.

``rst_n`` resets the whole compute domain: the registers (so the slice is
disabled), the loader, the walk, the accumulator pipeline and the drain. It
abandons any open tile and any drain in progress and frees both slots. The
accumulator SRAMs are not cleared. ``s_proj_tready`` and ``m_vox_tvalid`` fall
as soon as ``rst_n`` is asserted. ``s_proj_tready`` rises at the third or fourth
``clk`` edge after ``rst_n`` is released, and ``m_vox_tvalid`` stays low until
a tile drains. A compute reset alone keeps the loader's place in the stream:
if it falls inside a packet, the rest of that packet is skipped up to its
``s_proj_tlast`` without any check. That rest is never used and sets no
STATUS.PACKET_ERROR, and the slice starts work at the next packet with FIRST
once software has enabled it.

A system reset asserts ``rst_n`` and ``hresetn`` so that both are asserted at
once for a moment, in either order, with ``clk`` running until the compute
reset synchronizer has released. ``rst_n`` asserted less than three ``clk``
cycles after ``hresetn`` rises, or ``hresetn`` asserted less than three ``clk``
cycles after ``rst_n`` rises, may also be taken as a system reset. After a
system reset the loader takes the next beat as header beat 0, so the source
starts with a header.

In the fabric domain, ``rst_n`` sets the compute-reset flag at once. The flag is
released by ``hclk`` two cycles after ``rst_n`` rises and is then passed through
two more ``hclk`` flip-flops before the bridge uses it. While the flag is set,
the bridge ends an access in progress with ERROR and answers every new access
with ERROR. An access whose address phase falls in the first four ``hclk``
cycles after ``rst_n`` rises gets ERROR or is served, and which one is free.
The flag reaches the bridge at the third ``hclk`` edge after ``rst_n`` falls at
the latest, so only an access that the compute side had acknowledged before
the reset can still complete with OKAY in that time. A write acknowledged
before the reset has taken effect, and the reset then returned the register to
zero.

After its own reset the compute side answers its first request without any
effect. After every fabric reset, and every time the compute-reset flag clears,
the bridge sends one read of its own to use up that answer, so a request that
was in flight across a short ``rst_n`` pulse is never served, and an access
that ends with ERROR has changed nothing.

``hresetn`` resets the bridge. ``s_ahb_hreadyout`` is high while ``hresetn`` is
asserted. An access in progress is abandoned. A write whose request the compute
side had taken before the reset takes effect, and one that it had not taken is
lost. An access whose address phase falls after ``hresetn`` rises but before the
fabric reset synchronizer has released is held, with ``s_ahb_hreadyout`` low,
until the bridge can serve it, so no access is taken while the logic behind the
port is in reset. A held address phase is dropped at the first ``hclk`` edge of
a fabric reset if ``s_ahb_hready`` is low then. After its reset, and after the
compute-reset flag clears, the bridge waits eight ``hclk`` cycles and for the
synchronized acknowledge to be low before it sends its next request, so a late
acknowledge of an access from before the reset is never taken as the answer to a
new one. ``irq`` is low from the first ``hclk`` edge of the fabric reset until
the fourth or fifth ``hclk`` edge after ``hresetn`` rises, and then follows the
flags, which the fabric reset does not change. The compute domain keeps
running.

Apart from that case, neither reset alone changes the other domain's registers.
