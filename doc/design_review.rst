Capstan-DRU design review
=========================

Each row below is a case in which the design fails or could fail, with its severity, the fix or the reason for
none, and the test or run that exercises it. Test names are runs of the top-level testbench (``+test=NAME``) unless
another test is named.

Rows R1 to R7 come from an independent review of the plan before design work, which read only the requirements and the
plan. A second review of the plan, by reading alone, added cases C1 to C4. Rows D1 onwards were found while we wrote
the specification and the RTL, and in the first layouts and runs. Rows S1 and S2 come from the review of the skewed
flow table, which read only the requirements and the changed plan. Rows Q1 to Q4 come from the review of the square
die of release 1.1, which read the requirements, the changed plan and the released floorplan, egress and crossbar.
Rows T1 to T6 come from the review of the spare cells of release 1.2, which read the requirements and the changed
plan, with the kit's LEF and Liberty for sizes. Rows U1 to U5 come from the review of the first metal-only ECO of
release 1.2.1, which read the requirements and the changed plan.

Rows V1 to V6 come from the review of the 1.3 GHz speed grade of release 1.3, which read the requirements and the
changed plan and worked the timing at 769 ps from release 1.2.1's reports. It found one serious case, two medium
and three low, and the plan was changed for each. The specification gives the fixes (section Release 1.3 speed
grade).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A grant retires a single-block flow while a header of that flow is in key compare. The header commits as a hit
       behind the released block, its link is never acted on and the new block leaks. Repeated, every block is lost.
     - high
     - Hit or miss is decided in the commit cycle against the valid bits after any grant. A retired way makes the
       header a new flow with ``head`` = 1.
     - commit pipeline model (grant in every stage of a same-flow header) and run ``r1``
   * - R2
     - Grants in consecutive cycles to two banks make their egress beats meet in the merge, or two grants to one bank
       meet in its egress register.
     - high
     - At most one grant in two cycles, and grants only in read cycles.
     - run ``r2`` (egress burst with ingress idle), and an assertion in the egress merge that one bank drives a
       beat at most
   * - R3
     - A commit that fails for lack of a credit is replayed behind a younger header of the same flow, which then
       leaves first. A full set or no free block does the same.
     - high
     - A failed commit holds the commit stage and every younger header waits. A waiting header reads its row again.
     - commit pipeline model, and run ``r3`` (back-to-back headers of one flow under each cause)
   * - R4
     - A core reset alone clears the credits while engines keep their buffers, and a header held across the reset
       returns to a block given to a new header.
     - high
     - ``disp_open`` from a register, low in reset and until the configuration is copied. Engines drop held headers
       and forget credits when it falls. Returns for blocks not waiting are discarded and counted.
     - run ``r4`` (reset in mid-traffic, stale return, transfer in the first allowed cycle) and run ``errors``
   * - R5
     - A one-cycle reset pulse reaches the banks a cycle after the top, which grants a candidate the bank still
       offers from before the reset. Ring nodes leave reset on different edges and treat one word differently.
     - high
     - The same reset pipeline depth to all five instances, the top's own copy included, and a stretched reset.
     - run ``r5`` (one-cycle pulses of ``rst_n`` and ``ring_rst_n`` in mid-traffic)
   * - R6
     - Handshake ports stay live while the reset synchronizer catches up, so neighbours complete transfers that the
       reset then discards.
     - medium
     - Superseded by C2. Port registers now clear at a fixed edge (E2) before the logic behind them enters reset
       (E4), so every transfer a port takes reaches logic that is still running, and is discarded with it.
     - assertions in every run: no transfer after E2 until the port reopens
   * - R7
     - The top needs more cells than the 20,000 estimate (header store, 512-bit pipelines, egress buffer).
     - medium
     - The plan carries about 25,000 for the top, and the locked ceiling of 40,000 is unchanged. The first synthesis
       gave 48,319 cells at the top (19,033 flops, 7,219 of them in the egress buffer and stages), over every
       estimate and under the 60,000 that sign-off allows a synthesized netlist. Still open.
     - first synthesis run record
   * - C1
     - After a core reset alone with an even number of earlier configuration writes, a toggle-qualified transfer
       leaves both toggles equal, so the core never copies the configuration and ``in_ready`` stays low. A ring reset
       alone has the same fault.
     - high
     - The transfer is a four-phase request and acknowledge with no parity. The ring side sends the whole
       configuration after its own reset and whenever the core's reset-status level rises.
     - run ``r5`` (each reset alone after an even and an odd number of writes)
   * - C2
     - Port valids and readies gated by an asynchronously asserted reset fall inside a running neighbour's setup
       window, which can leave it metastable or split.
     - high
     - Reset assertion is synchronized too. Port registers clear on a clock edge, one pipeline stage before the
       logic behind them. No output depends on a reset input without a register.
     - reset runs ``r4`` and ``r5`` with the edge numbers of the specification, and the top's timing has no path from
       ``rst_n`` to an output
   * - C3
     - A core reset between the two beats of a header misframes ingress (the second beat is taken as a first) and
       egress (the traffic manager pairs beats of two headers).
     - medium
     - A beat with ``in_last`` = 1 where a first beat is expected is discarded and counted. The traffic manager drops
       an unfinished header when another first beat follows.
     - run ``r4`` (reset between beats at both ends)
   * - C4
     - The counter decrement follows ``retN_last`` by a delay that grows with return contention, so a checker with
       a fixed delay predicts another engine than the RTL picks.
     - low
     - The decrement is specified at the bank's report, at least six cycles after the last beat's transfer. The
       checker accepts any engine that is least for some decrement time in that window.
     - run ``select`` (exact choices without contention) and the select check of every run
   * - D1
     - Flow SRAM reads and writes of consecutive headers meet on one SRAM in one cycle when headers arrive an odd
       number of cycles apart.
     - high
     - A phase bit splits cycles into read and commit cycles. A header that reaches the hash stage in a commit cycle
       waits one cycle.
     - commit pipeline model, and runs ``workload`` and ``latency``
   * - D2
     - An egress buffer of eight beats with room reserved at the descriptor read holds up the release arbiter at full
       rate, since the reservation lives twelve cycles.
     - medium
     - ``EGRESS_BEATS`` = 12.
     - run ``workload`` (``out_cycles_per_header``)
   * - D3
     - A bank's write port takes one beat a cycle, a quarter of a header, so blocks allocated from one bank cap the
       return rate at one header in four cycles.
     - medium
     - Allocation rotates over the banks.
     - run ``workload``
   * - D4
     - With 64 or more active flows hashed into 64 sets of four ways, a fifth active flow in one set is likely (about
       one chance in five for 64 random keys that stay active), and its header holds all ingress until a flow of
       that set retires. The workload missed the rate: 3.04 cycles per header with 256 random flows, and 5.36 with
       64 flows kept active, of which five share one set.
     - high
     - Skewed four-way table: SRAM A indexed by hash A and SRAM B by an independent hash B, a miss into the emptier
       of the key's two rows, a set being the key's four candidate ways (specification, Flow table capacity). It
       keeps the requirements' resources and stall rule. The architecture change had its own review (S1, S2).
     - run ``workload`` (``full_set_waits`` 0, 2.0000 cycles per header in) and the commit pipeline model
   * - D5
     - The stretched core reset (8 cycles, 6.7 ns) is shorter than one ring cycle, so a reset-status level sent to the
       ring side can be missed, and the core never gets its configuration back.
     - high
     - The status copy carries the core's ``cfg_valid``. Any copy that shows it clear starts a transfer. The core's
       handshake flops have no reset, so a core reset never cuts a handshake.
     - run ``r5``, and the ring node's own tests of each reset alone at every handshake state
   * - D6
     - The bank's estimate of 19,000 cells is far above what its function needs (11,383 at the largest staging).
     - low
     - ``STAGE_BEATS`` = 7, the nearest to the estimate. The bank's outline is set by its SRAMs and utilization, so
       the smaller count does not move the floorplan.
     - first synthesis run record
   * - D7
     - At power-up the core can leave reset before the ring side has been reset, and copy an unset transfer
       register on a request left over from power-up. Seen in the four-state check of the synthesized netlist
       (``in_ready`` unknown for 140 cycles).
     - medium
     - The specification requires ``ring_rst_n`` to have been low for five ring cycles before ``rst_n`` is released
       at power-up. No logic can tell such a request from a real one.
     - X-after-reset check (RTL and synthesized netlist)
   * - D8
     - The top holds about 18,100 ``clk`` flops, so twelve chains would hold 1,508 flops each, over the limit of
       about 1,000.
     - medium
     - Twenty ``clk`` chains at the top. The scan ports grow from 37 to 45.
     - floorplan check of the placed top, and the scan shift simulation
   * - D9
     - The first top layout had a band of 80 um. About 2,400 nets cross the band's middle (the west banks' egress
       beats and the crossbar's beats for them), and detailed routing did not converge. The east banks' pins sat off
       the top's tracks with a 10 um channel.
     - high
     - The band is at least 99.9 um tall (die about 300 by 323 um, aspect 1.08) and the channel 10.08 um. Release
       1.1 merges each bank pair's egress beats beside the pair and moves the top's SRAMs, and its band of 76.14 um
       routes (rows Q1 to Q4).
     - top routing run; run record Square die
   * - D10
     - In the first routes the top grows from about 47,000 cells at synthesis to about 72,500 after the clock tree,
       mostly hold cells on scan paths whose neighbours hang on different branches of a nine-level tree.
     - medium
     - Chains are ordered again after the tree is built, by clock leaf and then by place, before any hold repair.
       Hold repair also stopped padding ends that already met its margin, which had added most of the rest.
     - scan order run record (shift-path hold cells), floorplan check, scan shift simulation
   * - S1
     - With flow turnover (every header a new flow held about 128 cycles) the skewed table still stalls on about
       one insertion in a thousand, and the rate is about 2.02 cycles per header against 2.0.
     - low
     - None in the table, since a full set must stall ingress. The specification derives the stall rate for fixed
       flows and with turnover, and the rate goal is measured with a fixed group of 64 flows.
     - run ``turnover``, which reports its own figures (a miss is listed in ``signoff/pending``)
   * - S2
     - With two indices "64 sets" no longer names disjoint sets: five flows with hash A = 7 and hash B = 1 to 5 do
       not stall, and two keys' sets can share two ways.
     - low
     - The specification and the interface specification define a key's set as its four candidate ways, so "a
       full set stalls ingress" keeps its meaning.
     - run ``skew_full`` (four holders that share only row A or only row B with the key)
   * - Q1
     - The floorplan takes the largest of the square die's height, the band's cells and SRAMs at
       ``band_utilization`` 0.55, and ``band_min_height``. The cells alone then ask for 79.4 to 79.9 um and about
       90,800 um2, over the 89,800 um2 goal, however low the floor is set.
     - medium
     - ``band_utilization`` is 0.58 (about 64% once routed) and the wire floor is gone, so the band is the square
       die's 76.14 um.
     - floorplan and placement of the top (band 76.14 um, density and timing at placement), layout target check;
       run record Square die
   * - Q2
     - Release 1.0.1's clean route reports overflow 2 from north pin routes in the top gcell row over the north
       banks. Read as zero overflow, the global route criterion would reject every height, 99.9 um included.
     - low
     - The route stage allows no overflow on the band's gcells and keeps an allowance over the north banks. Each
       height is confirmed by detailed routing at zero violations.
     - global route report of each tried height, split into band and north row; run record Square die
   * - Q3
     - A faulty arbiter grants bank 0 in cycle g and bank 2 in g + 1. Their beats meet at the west merge in g + 5,
       and a merged valid bit would hide that two banks drive. The check that an idle bank holds ``eg_*`` low
       would lose its input per bank.
     - low
     - Only ``eg_data`` and ``eg_last`` are merged per pair. The four ``eg_valid`` bits reach ``dru_egress``, and
       each pair merge checks its two banks' idle outputs.
     - egress assertions with the bad case of two grants one cycle apart, and the equivalence of the new top with
       release 1.0.1's (run record Egress merge)
   * - Q4
     - With ``flow_lo`` at 0.10 of the width, the west end of a 76 um band leaves 1,998 um2 for the ingress header
       store and input registers (4,231 flops, about 1,542 um2), and the rest spills next to ``flow_lo``.
     - low
     - The flow SRAMs move east, ``flow_lo`` to 0.13 of the width, which leaves about 2,649 um2 with ``flow_hi``
       still west of the middle.
     - placement density and the worst ingress and dispatch paths at placement; run record Square die
   * - T1
     - A spare register with its clock pin on the tie-low net carries no clock, so the timer lists it as an
       unclocked register and sign-off's check that nothing is unconstrained fails in the bank, at the top and in
       flat timing. A later register ECO would add a sink to the released tree, often on a gated leaf.
     - high
     - Spare registers join ``clk``'s net before the tree is built, as ordinary sinks without dont_touch. Data,
       scan enable and scan input stay tied low, and each register's leaf net is recorded.
     - sign-off's clocks and constraint checks at both levels and flat timing with spares in; the spares report and
       the spares lists (``doc/spares_*.txt``); run record Spare cells
   * - T2
     - With the master name as the last field of a spare's name, a group's two registers get one name and the
       database refuses the second.
     - low
     - The last field is the role with an index (``reg0``, ``reg1``, ``nand0``).
     - the spare stage creating every group; the spares report counting each group's roles
   * - T3
     - 25 to 30 groups of 1.9 um2 take 47 to 56 um2 of a bank whose standard cells cover about 2,500 um2: about 2%,
       not 1%, and 0.3 points of utilization.
     - low
     - The plan states about 2% in the bank and about 55.6% routed, inside the 54% target's 3 points.
     - the layout target check's utilization with spares in, and the run record's before and after table
   * - T4
     - The south ports' buffers would sit about 112 um below the band at the die's south edge, and the grid skips
       the channel, so a fix at a scan or ring port buffer has no group within 20 um.
     - low
     - The plan's group at the corridor's south end was not placed: the top's channels hold no rows, so those
       buffers stand in the band's south rows at the corridor's north end (``port_buffer_631`` of ``rst_n`` at
       y = 111.78 um, release 1.2), within reach of the band's groups (specification, section Spare cells).
     - the spares report's largest distance from any standard cell to its nearest group, port buffers included
   * - T5
     - A group has three cells that add delay and none stands inside an SRAM halo, while each bank SRAM has about
       265 inputs. A hold miss across one SRAM's data inputs cannot be mended in metal.
     - low
     - The specification and the integration notes state that a metal-only hold fix covers single paths, and a
       bus-wide one needs base layers.
     - integration notes, section Spare cells and metal-only ECOs
   * - T6
     - With SLVT the most used flavour at a level near the 35% cap, about 880 SLVT spares would raise the share by
       about a point.
     - low
     - The spares take the most used flavour other than SLVT (RVT at both levels).
     - the layout target check's SLVT share with spares in
   * - U1
     - On a clean checkout the top's ordinary flow synthesizes the new RTL and lays out a new top, which no frozen
       check constrains, while the ECO stage needs the release commit, which a shallow clone or an exported tree
       lacks.
     - serious
     - From release 1.2.1 on, the top's signed-off database is the ECO stage's output on the base, and the base is
       rebuilt by the release commit's own sources and flow, taken from the history. A missing commit stops the
       build with its reason.
     - ``make signoff`` on a clean clone with sign-off's frozen check against the rebuilt base; ``make base-bad``
       (a commit that is not in the history must stop the build)
   * - U2
     - If the GDS writer put the time in its headers, or a tool version or thread count changed, a rebuilt base
       would not match the recorded checksum and the ECO would never run.
     - low
     - The release record gives the tool versions and thread counts that the base needs. A mismatch stops the build
       with its reason and is never taken as a match.
     - the base step's checksum comparison in the clean run; ``make base-bad`` (one recorded checksum changed)
   * - U3
     - A core reset drops the header waiting in the commit stage, so no header waits across it, and a read of
       ``FULL_SET_WAITS`` in the first ring cycle after the reset can still return the last copied count.
     - medium
     - The mark clears on commit and on core reset. The core's count clears in reset, and the ring side shows it
       with its next status copy, as for every status register (interface specification, section Top registers).
     - testbench cases for a core reset in mid-traffic with a header waiting, with reads of 0x11 in the first ring
       cycle after the reset and after the next copy
   * - U4
     - A tie cell and a gate for each of the 16 bits of ``REVISION``, with an inverter for each 1 bit since groups
       tie low only, would take about 32 spares, most beyond 20 um of the ring node.
     - medium
     - The address match is ORed into read-data bits 8, 5 and 0, with no tie cell. A later metal revision moves
       those gates or adds spare ones.
     - the spares report's list of used spares with their function; the testbench's reads of 0x01
   * - U5
     - The used spare register joins a chain whose neighbour sits on another clock leaf and misses hold at FF, and a
       fallback that leaves it off the chains gives up full scan.
     - medium
     - No fallback. The register joins the nearest chain, and a hold miss on the join is fixed with the hold
       buffers of the nearest unused group.
     - the scan shift check with the register on its chain; sign-off's shift mode timing at FF
   * - V1
     - The top's sign-off configuration keeps its frozen check against the rebuilt release 1.2 base (base layers,
       placement, clock tree), while release 1.3 lays the top out again from the RTL, so the check fails and SIGNOFF
       PASS cannot be reached. A patch on the release 1.2 base cannot serve instead. That base misses setup by
       9.1 ps at 769 ps, which metal alone cannot win back, and a patch finds its base nets by names that a new
       synthesis does not keep.
     - serious
     - The frozen check leaves the top's configuration. The ECO stage's base becomes release 1.3's own database,
       rebuilt from the release 1.3 commit and checked against its recorded checksums, and a later metal ECO puts
       the check back against it. Release 1.2.1 is rebuilt only from its commit, and its patch is history.
     - ``make signoff`` of release 1.3 at both levels without the frozen check, the rebuild of release 1.2.1
       against its checksums, and the ECO stage's generic bad cases (``make eco-route-bad``, ``make eco-masks-bad``)
   * - V2
     - At 769 ps the engine select loop misses in both of its cycles, by 14 ps into the counters and 9 to 11 ps
       into ``group_pick_q``, ``group_key_q`` and ``slot_loss_q`` (the router's timing of release 1.2.1 less
       64 ps). In a loop of two registers the two slacks add up, so skew or a new split of the two cycles only moves
       the miss. Delaying the counters' clock by 14 ps leaves the first cycle about 23 ps short.
     - medium
     - The loop's delay must fall, by sizing, SLVT, a compact placement of ``u_select`` or a faster minimum within
       the same two cycles. Clock arrival is used only where one side of a register alone is short.
     - sign-off's setup at SS at 769 ps, with the select loop's ends counted as a class in the first run (run record
       Release 1.3 timing at 769 ps: no end failed, +47.1 ps, so no fix was needed; release 1.3's layouts +46.5 ps,
       run record Release 1.3)
   * - V3
     - Every dispatch and return pin sits above a north bank (y 187.92 to 299.70 um), so each north net runs about
       112 um on M7 over the bank, where the top has no rows. The nearest rows are in the 10.08 um channel, up to
       145 um sideways from a pin, and the drop-in floorplan opens no bay, so no repeater can stand on the wire.
     - medium
     - The wire is a fixed cost in the 284 ps window of a north port. The north class closes inside the band, with
       the port registers on the band's north side under their pins' columns, sized drivers and receivers, and no
       logic ahead of the first register or after the last.
     - sign-off's setup at SS on ``ret*`` and ``disp_*`` at 769 ps, and the first run's north class read stage by
       stage with the wire's share (run record Release 1.3 timing at 769 ps: 52 ps of wire, +3.8 ps; release 1.3's layouts +24.8 ps, run record
       Release 1.3)
   * - V4
     - The constraints set the scan port budgets at 0.1 of the ``clk`` period at the top and 0.4 in the bank, which
       is 76.9 and 307.6 ps at 769 ps, under the 83.3 and 333.2 ps that the sign-off configurations require. The
       one-period bounds on ``rst_n``, ``ring_rst_n`` and the clock crossings are written as 833 ps.
     - low
     - The project's own port budgets stay in picoseconds as released (83.3 ps on the top's scan ports, 333.2 ps on
       its test controls and on the bank's test and scan ports, in functional mode). The bounds meant as one core
       period take the functional period, 769 ps, in both modes.
     - sign-off's constraint check at both levels at 769 ps
   * - V5
     - The specification lets a patch add 10% of the period less 20 ps, about 60 ps at 833 ps, which gives the
       reach of 20 um. At 769 ps that is about 57 ps, so about 19 um, and release 1.2.1 measured 19.98 um at the top
       and 19.84 um in the bank.
     - low
     - The reach is derived again at 769 ps (19 um), and the spare grid of both levels is drawn again, with 18 um
       tiles and fill-in groups where a grid point finds no free place.
     - the spares report's reach at both levels against 19 um (layout target check of the release run)
   * - V6
     - After a core reset, ``in_ready`` and ``disp_open`` rise once the configuration copy lands, which is counted
       in 10 ns ring cycles. A copy 60 ns after the reset lands near ``clk`` cycle 72 at 833 ps and near cycle 78
       at 769 ps, and status copies move the same way, so "cycle for cycle as release 1.2.1" fails behind the ring
       crossing.
     - low
     - The claim covers what the ``clk`` domain alone decides. Events timed by the ring fall on other ``clk``
       cycles, as the testbench computes from the period it is given, and the specification gives the ring-timed
       figures at both grades.
     - sign-off's bench at 769 ps, which passes the clock period to the testbench, with the testbench held as
       released
