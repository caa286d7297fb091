Design review
=============

The plan was reviewed against the requirements before any design work, in three
independent passes: ordinary operation; limits, errors and mode changes; and the
budgets. A second review of the plan, by reading alone, added six cases (S1 to
S6). The release 1.2 change was reviewed in one pass that looked for all three
kinds of failure (R13 to R15), and so were the power recovery of release 1.3
(R16 to R22), the 1.2 GHz grade of release 1.4 (R23 to R30) and the compact
outline of release 1.5 (R31 to R39). R40 to R44 are faults of the tile and
framing logic, of a coverage exclusion and of CI found after release 1.5. The
fourth reset synchronizer of release 1.7 was reviewed in one pass that looked
for all three kinds of failure (R45 to R47). Each finding
below has its failing case, its severity, the fix taken into the plan and the
specification, and the bench run or layout run that covers it. Bench runs are
named by their ``+test`` argument.

======  ==========================================  ========  ==========================================  ================================
No.     Failing case                                Severity  Fix                                         Covered by
======  ==========================================  ========  ==========================================  ================================
R1      One 131-beat packet per slice and view      serious   One shared packet per view, each slice      ``workload`` (C = 256, slice 5),
        gives 2,096 beats per view for sixteen                keeps 65 columns from its own window        rate held to 0.7 by the goal
        slices against a 1,024-cycle walk, so the             column, C at most 510
        rate falls to about 0.48
R2      A one-cycle bubble at a view change puts    serious   Reads on even and writes on odd enabled     ``gaps`` (gaps of 1 to 8 cycles
        column 0's read on column 510's write in              cycles, columns start on an even count,     at view boundaries), with the
        accumulator bank 0                                    assertion in the bank wrapper               bank wrapper assertion
R3      LANES = 8 misses 0.7 (rows 0 and 8 share    serious   LANES chosen among values whose modelled    cycle model for LANES = 2, 4, 8
        bank 0 at row steps of 8/7 and more)                  rate reaches 0.7, then by cell count        in the specification, ``workload``
R4      The word served first in a conflict is      serious   Capture registers that load when the word   ``conflict`` (row step near 2.7,
        lost when the pipeline advances, and the              lands, a served mask cleared when the       with loader-priority stalls)
        conflict repeats forever                              request stage advances, both on ungated
                                                              clocks with respect to the stall
R5      From an unknown start the stall is          serious   The stall is the conflict only, every       four-state simulation after
        unknown, every gated clock is unknown and             clock-gate enable is the functional enable  reset, ``reset_compute`` (reset
        the synchronous reset never acts                      or the reset                                during a conflict)
R6      A reset of one side of the bridge corrupts  serious   Held fields without reset loaded only       ``reset_compute``,
        held fields, returns reset read data,                 while idle, a compute-reset flag set        ``reset_fabric`` (each phase of
        misses a short rst_n pulse or takes an old            asynchronously, the bridge waits for the    a handshake, access in the first
        acknowledge                                           acknowledge to fall after its reset         cycle after each reset)
R7      Rows, rails, straps and vias cross the      serious   Rows removed before taps and grid, straps   floorplan check in CI
        keep-out                                              stop at its edge, only M8 and M9 cross it
R8      ``s_proj_tready`` from a synchronously      minor     Stream handshakes gated by the reset        ``reset_compute`` checks that no
        reset register takes a beat on the first              synchronizer's output                       beat is taken in reset
        edge of a reset
R9      ``scan_en`` fixed in the flow leaves shift  minor     The flow's constraints leave ``scan_en``    sign-off timing in mode
        paths without hold repair                             and ``test_mode`` free                      ``shift`` at both corners
R10     ``irq`` stays high after the clearing       minor     The clearing write completes after the      ``ahb``
        write                                                 flag has passed the synchronizer
R11     The die was sized without the keep-out      minor     Core = (cells + macros) / 0.52 + 625 um2    floorplan check in CI
R12     Hold buffers at about 1,100 SRAM inputs     minor     SRAM clock pins placed about 40 ps early,   hold at FF at sign-off, buffer
        were missing from the cell budget                     buffers counted after the tree              count in the run records
S1      A flag set again in the cycle after its     serious   The access completes two ``hclk`` cycles    ``ahb`` (offset sweep of a
        clear is never seen low by ``hclk``, so a             after the synchronized acknowledge,         malformed packet's end against
        write waiting for it hangs the bus                    whatever the flag's value                   the clearing write)
S2      A two-cycle stall lets a word of the        serious   Two capture entries per lane, one for the   ``conflict``, and ``xbar-unit``
        stalled request overwrite the frozen                  frozen request and one for the partly       (the exact sequence, on the
        request's word                                        served one                                  crossbar alone)
S3      Joining sixteen ``s_proj_tready`` outputs   serious   The processor feeds each slice from a       integration notes; not testable
        lets a ready slice take a beat twice                  broadcaster with a taken flag per slice     in a one-slice bench
S4      An access in the reset synchronizer's       serious   An address-phase register without reset     ``reset_fabric`` (write in the
        release delay gets OKAY and is lost                   holds it, with ``s_ahb_hreadyout`` low,     first cycle after ``hresetn``
                                                              until the bridge serves it                  rises, read back)
S5      A disabled or newly reset slice has no      serious   Framing is kept whenever out of reset and   ``malformed``, ``reset_compute``
        defined behaviour on the shared stream                found again at each tlast; a disabled
                                                              slice takes and discards beats; work
                                                              starts at a packet with FIRST; a compute
                                                              reset inside a packet is R42
S6      The compute-reset flag changes inside the   serious   Its catcher's output passes two ordinary    ``reset_compute``; crossing check
        running fabric domain, so its flip-flops              ``hclk`` flip-flops before use, and the     at sign-off
        can disagree                                          catcher is a reset synchronizer
R13     The overflow taps add wire to the           serious   Each tap timed on the release 1.1           sign-off setup at SS in both
        tightest paths, a branch of up to 25 um               parasitics at SS with its pin and route     modes on
        costing 5 to 20 ps against +15 ps of                  as load, at a leaf of the word's select     ``bp_slice-saturation``, and the
        slack, and nothing can be upsized in                  tree with slack; a base-layer ECO if        tap table of the release 1.2 run
        metal                                                 metal alone cannot meet setup               record
R14     A flag register on an ``hclk`` spare        serious   Every new register on a ``clk`` spare       crossings and equivalence on
        sees a one-cycle ``clk`` set or clear                 flip-flop, and the mapping names each       ``bp_slice-saturation``; the
        only half of the time                                 one with its cluster                        ``saturated`` run (lone columns,
                                                                                                          clearing writes)
R15     Registers cannot keep their RTL names in    minor     Dropped; sign-off matches renamed           equivalence of the layout with
        a stage that changes connections only                 registers, and the mapping from register    the resynthesized patched RTL on
                                                              to spare is written down                    ``bp_slice-saturation``
R16     Dropped voxels stop writing zero: gated     serious   The lane's contribution stays on the gate   ``edges``, ``twotiles`` and
        on its valid, the contribution keeps the              enabled by ``advance`` alone and clears     ``saturated``, bit for bit with
        last kept value, which the accumulator                in every advancing cycle without a kept     the model on the RTL (bench) and
        adds to a dropped voxel, and a first view             product; the first view of a tile writes    the final netlist (gatesim);
        that skips a column leaves the last                   every walked column                         assertion ``dropped_voxel_zero``
        tile's sum                                                                                        (``check-assertions``)
R17     Group gates cannot follow a stage's         serious   One gate per rank, enabled by ``advance``   every bench run ends with the
        valid: the last columns never leave, or               and the registered valid of the rank        tile drained; R2's assertions in
        the gate never closes; a valid gated by               before; valid flags, parities, walk state   the bank wrapper; the four-state
        itself never clears                                   and phase counts on gates of ``advance``    reset check; setup at SS of the
                                                              alone; the stall reaches 76 enables         gate enables in the run record
R18     A held row-bank word goes stale when a      serious   No held word is reused; an SRAM is          bench bit for bit with the
        slot is refilled, and a skipped stall                 selected only for a granted request, a      ``pause`` run's cycle timing,
        lets the walk run ahead of the cycle                  loader write or a walked column's read or   19,243 workload cycles;
        model                                                 write, and no stall changes                 assertions ``walk_read_taken``,
                                                                                                          ``sum_written_once``; the select
                                                                                                          table in the run record
R19     Hold margin moved to the ports, where       serious   Hold repair unchanged, at least 5 ps at     hold at FF in both modes at
        the top cannot repair it                              every endpoint at FF; no saving claimed     sign-off, and the hold of each
                                                              from hold buffers                           endpoint class
                                                                                                          (``report-endpoints``)
R20     A target on the whole run counts the        serious   The folded base is the reference; the       the split and before-and-after
        idle load and drain, and one against                  target is the standard cells' energy per    tables of runs 12 and 13, on the
        release 1.2 counts layout differences                 update over the walk, 15% below the base    workload and on ``twotiles``
R21     The static drop follows the workload's      minor     Power and drop at a dense activity, every   the dense table of the
        power, which gating lowers                            voxel kept and no stall, in the             integration notes, with the run
                                                              integration notes                           that made each
R22     Insertion delay at 349 ps leaves no         minor     The tree keeps seven cells on its           the clock tree check on the
        room for another tree level                           branches and the plan's 350 and 40 ps       release (``check-clock``)
R23     The grade cannot be signed off through the  serious   The grade has its own configuration,        sign-off's lock group and every
        1.0 GHz configuration, which must include             bp_slice-1g2, which includes its own        run of ``bp_slice-1g2``, with
        the locked limits of its own name;                    limits; the walk, twotiles and dense        its rows in ``signoff.csv``
        including both files sets the macro power             configurations include it, and the main
        twice and binds the 1.0 ns clock first                line signs off the grade
R24     The testbench assumes two clk cycles to     serious   The testbench is mended for any clock       the twelve runs at 1.0 ns and
        one hclk cycle: at 832 ps the saturation              ratio, every check kept and none skipped;   832 ps; sign-off's bench, gate
        race's clearing write lands about 200 ns              the clock is 832 ps in the constraints,     simulation and mutants at 832 ps
        after the sum, and a check of the ``ahb``             the design description and the bench
        run is skipped
R25     Port paths end at clock gates and SRAM      serious   Port paths grouped by endpoint class        setup at SS with the port
        pins, not edge registers:                             against their own clock pins; their ranks   budgets, and the endpoint-class
        ``s_proj_tvalid`` reaches the loader's                load through a data-input enable or a late  tables of each layout (``speed-
        gate enables and ``m_vox_tready`` the                 cloned gate, every other term precomputed;  table``)
        drain's gates and the banks' select and               ``bank_priority``'s route to the stall
        address                                               copies stated
R26     Only ``pause`` is checked cycle by cycle,   serious   The workload goal is exactly 19,243         ``lockstep`` and its failing
        and no locked run stalls on a conflict, so            cycles; release 1.3's RTL runs beside the   copy ``test-lockstep`` in CI
        a stall one cycle longer after each                   new RTL and every output port is compared
        conflict passes                                       in every cycle
R27     Joining the sixteen ``s_proj_tready``       minor     The premise is dropped; the drop-in rule    the integration notes'
        outputs lets a ready slice take a repeated            rests on the processor's scheduling,        projection stream section
        beat twice                                            firmware and verification
R28     A clock gate cloned lower in the tree adds  minor     Each move budgeted against 5 ps of enable   hold at FF of the gate-enable
        enables to the stall's load and takes its             hold; clones counted in the stall's load    class in both modes, in the run
        clock delay off the enable's hold at FF                                                           record
R29     The reason given for shrinking the          minor     Each bound derived from the RTL's           sign-off's crossings and
        crossing bounds was wrong: the held fields            synchronizer and load sequence at 832 ps;   constraints checks
        load at the third clk edge after the first            the longest stays 1.0 ns
        synchronizer stage samples
R30     The walk windows assume a 1.0 ns period     minor     The windows come from the probe run's own   ``check-walk-windows`` in CI
        and run into the drain at 832 ps                      period                                      against the cycle model and the
                                                                                                          RTL probe at 832 ps
R31     Stream pins cannot cross the row banks on   serious   Pins keep edges, order, layers and widths;  ``check-pins`` on the compact
        their layers: the SRAMs block M1 to M4,               each group of pins moves along its edge     outline and its failing copy in
        and release 1.4's pin places, or places               into the free span, and M4 pins keep clear  ``test-check-pins``; setup at SS
        scaled to the new edges, put M4 pins                  of every macro and its halo                 of the stream port groups in the
        beside row bank 0 and accumulator bank 1,                                                         endpoint-class table of run 18
        or move the outermost pins about 75 um
        from the loader
R32     Stage changes shared by both outlines move  serious   Every new behavior is a setting of the      release 1.4's final DEF rebuilt
        release 1.4's layout, its energy margin               outline, with release 1.4's file holding    at the release commit at 8
        and its views                                         today's values; the gap was taken apart as  threads, its hash against run
                                                              a reading first (run 16)                    15's (run 18)
R33     The area saving was called 15%, but the     minor     The specification states 14.8%, and 31,500  sign-off's area goal
        bound of 31,500 um2 is 14.8% less than                um2 binds
        36,969 um2
R34     Trimming the rails cannot keep every shape  serious   The core is inset from the die by one row   ``check-gds-outline`` and its
        inside the outline: each cell's M1 supply             at the south and north edges                bad inputs in
        pin reaches 0.009 um past its row                                                                 ``test-check-gds-outline``;
                                                                                                          sign-off's DRC
R35     Accumulator bank 0 at 113 um leaves 6 to 7  minor     The places are chosen from the placed and   the floorplan variants at
        um beside row bank 7, under the 12 um                 routed variants; the bridge and the         placement and global route in
        channel rule, and takes the place planned             register file sit by the AHB pins           run 17
        for the bridge and the register file
R36     Standard-cell power density rises about     serious   The dense drop stays at most 1.87% on VDD   the dense power and drop run on
        28%, and the chip's share of the dense                and 1.58% on VSS; the grid is tightened if  the compact layout in ``make
        drop was set from release 1.4's figures               needed                                      signoff OUTLINE=compact``, held
                                                                                                          to those bounds by
                                                                                                          ``check-dense-drop``
R37     Release 1.4's M9 pattern puts a 1.6 um      minor     The M9 straps start at 2.4 um and the last  ``check-gds-outline``;
        strap past the compact outline                        ends at 208.4 um                            sign-off's grid and drop checks
R38     Both outlines' views would carry one cell   minor     The derivative's views carry                ``check-views`` reading the
        name with different sizes and pins, and               ``bp_slice_compact``; the tables that are   compact views back under their
        the derivative's configuration would copy             not limits sit in                           name, and the renamed copies
        release 1.4's tables                                  ``signoff/bp_slice-common.toml``            that ``test-check-views`` must
                                                                                                          reject
R39     The requirements fix the outline at 52% at  minor     The full outline stays that of releases     the specification's compact
        RTL freeze, and the derivative starts at              1.0 to 1.4, and the specification gives     outline section
        about 64%                                             the compact outline as its own requirement
R40     TILE_OPEN is one bit, set when a closing    serious   A count of the closed tiles not yet         ``gaps`` (its second case,
        view commits and cleared by any drain, so             drained, up to three: one draining and one  ``tile_open_drain``); the model
        with two closed tiles waiting the first               in each slot                                test of a tile open until drained
        drain clears it (STATUS 0x001 for 0x201)
R41     A clear of ENABLE inside a used packet is   serious   The clear is held until the packet's        ``malformed`` (its second case,
        taken from ENABLE's level after the packet            ``s_proj_tlast``, and the next header       ``enable_restart``: well formed,
        ends, so a write of 0 and then 1 within               finds the tile abandoned                    short and long held packets);
        the packet, also one being discarded as                                                           the model test of a restart in
        malformed, leaves the tile open and the                                                           a packet
        next views join it and are drained
R42     A compute reset inside a packet: the next   serious   The loader keeps its place in the packet    ``reset_compute`` (its second
        beat is taken as a header, and a rest that            through a compute reset alone and skips     case, ``reset_in_packet``: rests
        reads as a well formed packet with FIRST              the rest up to its ``s_proj_tlast``         that read as a packet with FIRST
        is used as a view and drained, or opens a             without a check; a system reset, which      and LAST and with FIRST alone,
        tile that later views join                            asserts both resets, takes the next beat    and a system reset inside a
                                                              as a header (R45)                           packet); the model tests of
                                                                                                          both resets
R43     The bridge's coverage exclusion matched     minor     The access state's default arm is one       sign-off's coverage check
        every uncovered ``default:`` line, the                line, and the exclusion matches it alone
        ready decode's wait-state arm included
R44     CI placed the compact outline but ran its   minor     ``compact:check-scan``,                     CI
        early sign-off, scan shift and placed                 ``compact:equiv-place`` and
        equivalence on the full outline alone, and            ``compact:early``; an early sign-off
        both early runs shared one output folder              folder for each outline
R45     The loader cannot tell a compute reset      serious   A fourth reset synchronizer brings          ``reset_in_packet``; sign-off's
        alone from a system reset, so it must                 ``hresetn`` into the ``clk`` domain, and    crossing check; the
        either skip the rest of a packet after a              the loader reads it only while the compute  specification's Clocks and
        system reset or use it after a compute                reset is asserted                           resets
        reset
R46     A fabric reset alone marks the compute      serious   The fabric reset reaches the loader's       ``reset_fabric``, whose fabric
        domain, and a later compute reset then                position only at a clock edge at which the  resets fall while the stream
        takes a beat inside a packet as a header              compute reset is also asserted, and no      runs; resets less than three clk
                                                              other compute register reads it. Two        cycles apart are not run
                                                              resets that do not overlap but come less
                                                              than three ``clk`` cycles apart, in either
                                                              order (``rst_n`` after ``hresetn`` rises,
                                                              or ``hresetn`` after ``rst_n`` rises), may
                                                              still be taken as a system reset; this is
                                                              a stated limit in the interface
                                                              specification (Resets), the specification
                                                              (Clocks and resets) and the README
R47     A system reset whose two resets do not      minor     The integration notes and the interface     integration notes; not testable
        overlap, or with ``clk`` stopped until                specification require an overlap and        at the slice's ports
        both have released, counts as a compute               ``clk`` running until the compute reset
        reset alone, and the first packet after it            has released, which every synchronous
        is skipped if the source was inside one               reset of the domain already needs
======  ==========================================  ========  ==========================================  ================================
