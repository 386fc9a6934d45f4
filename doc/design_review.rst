Design review
=============

The plan was reviewed against the requirements before design work began, and
again when later work changed the architecture. Each finding was shown with a
concrete failing case. The plan was then fixed, and the result is the table
below. A run written as ``+test=NAME`` is a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - An 11 um lane channel leaves 7 um rows between the 2 um halos. Those
       rows take no tap cells, and two lanes' registers, check logic, hit
       FIFOs and hold buffers need more than their 294 um2.
     - high
     - Channels are 18 um wide (14 um rows) and hold only the macro-input and
       read registers with their hold buffers. The rest of each lane moves to
       the middle band, and facing pairs stand back to back.
     - First placement with taps, and ``signoff run --early`` on the placed
       DEF
   * - DR-2
     - The core alone is reset while the link holds 10 of its 16 credits. The
       link can send into the reset block and lose a failure message, and
       afterwards it holds 26 credits for 16 buffer entries. The poison credit
       counter overcounts in the same way.
     - high
     - The partners' channels are reset with the core, so they hold no credits
       in reset. The block returns its 16 intake credits after the
       initialization sweep, and its poison counter restarts at zero.
     - ``+test=core_reset``
   * - DR-3
     - After an odd number of APB accesses both handshake toggles are 1. A core
       reset alone clears the core's copy and replays the last write, and an
       APB reset alone clears the request toggle and creates an access that
       was never made.
     - high
     - During its own reset each side loads its received toggle from its
       synchronized partner. Each domain's reset is carried into the other,
       and an access ended with PSLVERR is never carried out.
     - ``+test=core_reset``, ``+test=apb_reset``
   * - DR-4
     - The walk reads tracker entry 0 just before an allocation of entry 0
       with socket 3 pending, and socket 3 then fails. The walk answers socket
       3 with the old transaction ID, so the new snoop never completes.
     - high
     - An allocation is checked against the mask in the cycle its bits enter
       the pending map, and one written to an entry in flight replaces the
       in-flight record.
     - Tracker pipeline model in BOLIDE-VCU protocol models,
       ``+test=alloc_mask``
   * - DR-5
     - With all 256 snoops pending on the failed socket, the two tracker lanes
       make 256 responses in 128 cycles, while the response port drains at
       most 128 and the queue holds 16. Stalling after the read would move the
       fixed race cycle.
     - high
     - A tracker read is granted only with a response slot reserved for every
       tracker read in flight, and a directory read only with hit FIFO room
       reserved in the same way. Nothing stalls after the grant.
     - ``+test=backpressure``
   * - DR-6
     - BIST started over APB in mid-walk overwrites every macro. The
       initialization sweep that follows erases the entries the walk had not
       reached, so their lines are never poisoned, and later responses come
       from overwritten records.
     - high
     - APB starts BIST only while the block is idle and refuses it with
       PSLVERR otherwise. ``test_mbist`` is sampled when the core reset ends.
     - ``+test=bist``
   * - DR-7
     - With the solid background two bits of one word only ever hold 00 or
       11, so a state coupling fault between them is never sensitized and a
       faulty macro passes.
     - medium
     - The 22-operation pass stays as required, and APB chooses one of seven
       backgrounds for each pass. The specification states what the solid
       pass leaves out.
     - ``+test=bist`` with an injected coupling fault between bits of one word
   * - DR-8
     - Each hit's write-back takes a read slot of its bank, so at one hit in
       eight a lane needs 288 cycles for 256 entries and the poison port is
       busy 89% of cycles. Power and IR figures from that run fall below peak.
     - medium
     - The workload hits one entry in seven and prints the poison port's busy
       cycles and each macro's access count. Sign-off's macro power is at
       least 2 mW per 256x64 macro and 1.5 mW per 128x64 macro.
     - ``+test=workload``
   * - DR-9
     - An estimate of 42,000 cells at 8 lanes makes the sizing rule choose 10
       lanes, with 12 macros and 2,560 entries, and an odd lane count leaves a
       directory macro without a facing partner.
     - medium
     - ``WALK_LANES`` takes only 6, 8 or 10, and the floorplan derives its
       pairs and rows from it. A value other than 8 is recorded with its
       counts in the specification's table "Sizing record" and in this table.
       The first synthesis gave 47,511 cells at 8 lanes and a trial gave
       52,613 at 10, so 8 stays.
     - First synthesis at 8 and trial synthesis at 10, both in "Sizing
       record"
   * - DR-10
     - Counted from the grant, the tracker path to the response register
       already takes five cycles, so a spare stage breaks the bound. A decode
       stage of its own would put the race comparison two cycles after the
       input register.
     - medium
     - Counts start at the grant and there is no spare stage. Decode, race
       comparison and the pending map's read and clear share the cycle after
       the input register, estimated at about 790 of 1,000 ps at SS.
     - ``+test=race``
   * - DR-11
     - A peak of 35 to 40 mW (19 mW in macros) is fed by six bumps per rail,
       three of them on the boundary. A macro row beyond the last bump row and
       thinned M5 to M7 straps in the middle band push the drop past 3%.
     - medium
     - Macro rows stand over bump rows, M8 and M9 carry alternating straps over
       the whole block, M5 to M7 stay dense near the bumps, and the buses run
       between bump columns. The grid is analysed on the floorplan before the
       outline is frozen.
     - Floorplan IR run with the twelve bump sources, and sign-off's IR check
   * - DR-12
     - Queue pointers behind a clock gate enabled only by push or pop keep
       their random start state through a synchronous reset, so
       ``poison_valid`` or ``hp_rsp_valid`` can rise with garbage.
     - medium
     - The synchronized reset is ORed into every clock gate's enable.
     - Gate-level simulation from random starts, four-state check after reset
   * - DR-13
     - A walk hit with a double error in its address field is rewritten with
       fresh check bits, and its poison write goes to the wrong line.
     - medium
     - An uncorrectable word is never re-encoded or poisoned. Its bank and
       index are logged and counted, and it sets an error status.
     - ``+test=ecc``
   * - DR-14
     - An allocation answered at once needs a response slot, so request
       acceptance depends on response acceptance. A home pipeline that waits
       for its request before taking responses then deadlocks.
     - medium
     - The home pipeline must accept responses independently of its requests,
       and an allocation is accepted only with a response slot free. Release
       3.0 holds a slot for each accepted allocation until its map write and
       keeps ``hp_req_ready`` low while none is free beyond those held.
       Releases 1.0 to 2.2 accept an allocation with no slot free, and it can
       then reach the pending map hundreds of cycles after its transfer.
     - ``+test=backpressure``; in release 3.0 also ``+test=alloc_slot``, which
       fails on the RTL of releases 1.0 to 2.2 (``make compact-faults-kept``)
   * - R2-1
     - A directory write whose owner vector was checked before a mask change
       could be stored after the walk had passed its index, so a line owned by
       the newly failed socket was never poisoned.
     - high
     - The owner vector is checked against the mask in the cycle in which the
       bank arbiter grants the write.
     - ``+test=alloc_mask``, ``+test=second_failure``
   * - R2-2
     - A new snoop to a socket that had already failed could be answered
       twice, once by the allocation check and once by the walk.
     - high
     - Failed-socket bits are removed from an allocation before its pending
       map write, and only the allocation path answers them.
     - ``+test=alloc_mask``
   * - R2-3
     - Poison credits granted just after the raw reset rose were lost, because
       the block's synchronized reset still held its credit counter.
     - high
     - The block drives ``link_rst_n``, ``hp_rst_n`` and ``poison_rst_n`` from
       its own synchronized reset, so the partners leave reset one cycle after
       its counters and every grant after that is counted.
     - ``+test=core_reset``
   * - R2-4
     - A core reset shorter than an APB clock period could pass unseen by the
       APB side, which then waited for an acknowledge that never came and held
       PREADY low.
     - high
     - Each domain holds its reset flag until the other has synchronized and
       acknowledged it, and the waiting access ends with PSLVERR.
     - ``+test=core_reset``
   * - R2-5
     - After a core reset alone, genuine responses to snoops that the home
       pipeline still waited for were dropped, because the pending map had
       been cleared.
     - medium
     - The home pipeline slice is reset by ``hp_rst_n`` and drops its
       outstanding snoops and remote-ownership state with the block.
     - ``+test=core_reset``
   * - R3-1
     - Sign-off took power over the whole workload run (8,105 ns, with reset,
       initialization, the directory fill and the tail), where the peak window
       is 2,100 ns of it. On the layout of run ``final_pass`` that gave
       61.4 mW and drops of 2.03% and 2.06%, where the peak window draws
       70.3 mW and drops 2.26% and 2.28% against a limit of 2.4%. Each bump was
       also fed at one point of 1.6 um at its centre.
     - high
     - Sign-off's power window is the workload run's peak, from
       ``workload_start_ns`` to ``workload_end_ns``, and the floorplan estimate
       uses the same power. Each bump is a 16 um pad whose vias land on every
       M9 strap of its net under it, and those strap segments are the block's
       supply pins, which feed the grid.
     - Sign-off's ``power`` and ``ir`` checks (runs ``peak_window`` and
       ``bump_pads``), ``make ir-floorplan``
   * - R3-2
     - The equivalence reference reported three reads past the end of an array
       (in the poison queue's pair merge and the register FIFO's head select),
       and the equivalence job let an unknown value of the reference match any
       value of the netlist, which weakened the proof of the whole block.
     - high
     - The three reads were in the RTL before commit c86e278, which selects the
       head and the pairs with bounded loops; the frozen RTL (cb65696) has
       none, and synthesis and the reference report none. The equivalence job
       now treats unknown values strictly.
     - ``make equiv`` (strict, passes) and ``make equiv-case`` (one gate
       changed, refused)
   * - R3-3
     - Three mutants survived the bench: the reset term of the clock gate of
       entry 0 of lane 0's hit FIFO, the reset term of the gate of the copy
       that replaces a directory read in flight (lane 1), and bit 3 of the
       injected bit index in the syndrome kept with that copy (lane 7).
     - medium
     - The ``ecc`` run adds home writes that replace walk reads in flight
       while their owner fails, with single errors in data and parity bits,
       and checks every poison write's fields and the order of poisoning. The
       hit FIFO's entry is always written in the cycle it becomes valid, so its
       gate's reset term shows at no port, and it stays a listed survivor.
     - ``+test=ecc``; sign-off mutants from 28 of 30 and 19 of 20 to 29 of 30
       and 20 of 20 (runs ``mutants_c86e278`` and ``verif_mutants_4``)
   * - R4-1
     - Release 1.0 review. The integrator times the scan chains at the top in
       shift mode at 100 MHz, but every timing model was written in the
       functional mode, so ``test_si``, ``test_so`` and ``test_se`` have no
       shift-mode arcs.
     - medium
     - A shift-mode timing model at SS, TT and FF, written one corner a
       session from the shift constraints without port drivers and with
       ``test_se`` free, and read back against the routed block in shift mode
       as the functional ones are. The inputs of a gate are timed one by one,
       as in the read-back, since the reset bypass gate has two inputs on
       ``rst_core_n`` and the SS model was otherwise 13.70 ps pessimistic
       there, past the read-back's 10 ps.
     - ``make views-check`` (all six models pass) and its cases ``shift_arc``
       and ``shift_func_model`` (runs ``views_shift_1`` and ``views_shift_2``)
   * - R4-2
     - Release 1.0 review. The pad-size rows of 6 and 10 um in the peak-window
       record were solved in a scratch copy of the sign-off command's solver,
       so they were not the command's figures.
     - low
     - The rows are withdrawn. ``make pad-variant`` makes the supply pins again
       with the flow's own bump pin step at another pad size, and at 16 um it
       reproduces the release's 1.04% and 1.27% under sign-off's power and ir
       checks. The flow refuses 6 and 10 um pads, because the west-edge VSS
       bumps then cover no VSS strap, so there is no such layout to sign off.
     - Run ``pad16``, ``make pad-variant-case``
   * - R5-1
     - Release 1.1 plan. Software reads ``CNT_POISON`` and then writes a clear
       register. The write reaches the core some 60 core cycles after the read
       was carried out, and at the peak workload the 60 poison writes between
       them are counted in neither interval.
     - medium
     - No clear register. Each counter gets a read-and-clear alias at its
       offset plus ``0x040``, which returns the value and clears it in the
       core cycle in which the read is carried out. An event of that cycle is
       counted after the clear.
     - ``+test=counters``: read-and-clears in turn through the peak workload,
       in every cycle of a full sweep's poison writes and synthesized
       responses, across walk ends and while a response is dropped in every
       cycle, whose values and a final plain read add up to the model's totals
   * - R5-2
     - Release 1.1 plan. ``CNT_SYNTH`` counts when a synthesized response is
       written into the response queue, while the model counted it at
       ``hp_rsp``. A clear with ``hp_rsp_ready`` held low and responses queued
       makes the model and the RTL disagree, and the model's
       ``CNT_RSP_DROPPED``, taken as link responses less forwarded ones, goes
       negative.
     - medium
     - The interface guide gives each counter's counting point, and the model
       counts there: a walk's responses when the walk has ended, a drop when
       the response arrives, a poison write when it is sent.
     - ``+test=counters``: read-and-clears during and after a walk with
       ``hp_rsp_ready`` and the poison credits held, with forwarded responses
       waiting and late responses dropped
   * - R5-3
     - Release 1.1 plan. Copying whole fan-in cones from the new synthesis
       replaces each counter's 16-bit saturating adder and reaches into the
       read multiplexer, some 400 cells added and as many removed against a
       plan of about 120, so goals set from the plan fail and may not be eased.
     - high
     - The edit is 147 inserted gates. The goals on cells added, cells removed
       and nets rerouted were set from the count of the planned edit, with
       room for repair and for nets ripped up beside the touched ones.
     - Sign-off's frozen and goals checks (run ``release_1_1``)
   * - R5-4
     - Release 1.1 plan. The access error flag and the read data change too,
       since an alias read is no longer refused and returns a counter. An ECO
       of the counters alone still ends an alias read with PSLVERR.
     - medium
     - The changed set comes from a register-by-register comparison of the two
       syntheses: 119 registers and clock gates, ``acc_err`` and
       ``acc_rdata[15:0]`` among them. The edit is checked against it before
       it is saved.
     - ``make eco-registers``, ``make eco-edit-case`` and ``make eco-equiv``
   * - R5-5
     - Release 1.1 plan. The flow's ECO stage sources every edit in
       ``flow/eco/`` between route and final, so an edit placed there turns
       release 1.0's build into 1.1, and release 1.0's own sign-off then fails
       its RTL and gate-level bench checks. Synthesizing the patched RTL in the
       same folder also places the block again.
     - medium
     - Release 1.0's flow and ECO stage are unchanged. The patches apply to a
       copy, the patched RTL is synthesized in its own folder, and the ECO runs
       in its own flow variant and build folder from a copy of release 1.0's
       routed database, which is the frozen start.
     - ``make signoff``, which signs off release 1.0 and then release 1.1 in
       one build
   * - R6-1
     - Release 1.1 review. The ECO's goals on cells added (310) and nets
       rerouted (1,120) were counted with fill cells, which sign-off does not
       count. The ECO added 147 cells and rerouted 275 nets, so an edit twice
       the planned size would still have passed.
     - low
     - Closed in release 2.2. Release 1.1's goals stay as set, since a goal is
       not changed after its run. Release 2.2's goals were set from the planned
       edit before its first routed run, as sign-off counts them: no cell
       added, removed, resized or moved, and at most 47 nets rerouted, the 43
       touched nets with room for four.
     - Run ``release_2_2_plan``, and the goals of
       ``bolide_vcu_1200mhz-eco`` in run ``release_2_2``
   * - R6-2
     - Release 1.1 review. The model judges alias reads in traffic only through
       the sum of the values read and a later plain read at a quiet point, so
       an event counted in the wrong interval (one read too high, the next too
       low) passes.
     - low
     - Closed in release 2.1. Every alias read in traffic is judged on its
       own at the core edge that carries it out, from the counting points at
       the ports; the sum is still checked. ``CNT_POISON``,
       ``CNT_RSP_DROPPED`` and ``CNT_SWEEPS`` are judged exactly, and
       ``CNT_SYNTH``, ``CNT_CORR`` and ``CNT_UNCORR`` within bounds where no
       port shows the counting edge.
     - Run ``counters`` (153 reads judged at 1.0 ns, 139 exactly), and the
       hand change ``hand_poison_counted_late``, which release 1.1's
       testbench passes and the new one fails (run ``tb_2_1_hand``)
   * - R7-1
     - Release 2.0 plan. The outline is fixed, and the spare cells (about 0.3
       points) and the timing repair at 0.833 ns raise the final placed
       utilization above the specification's 56%.
     - medium
     - 56% stays the final placed figure, held to at most 56.5% of the core.
       A repair pass of threshold-voltage swaps alone runs ahead of the
       flow's repair, and cells on paths with slack are sized down before
       global routing, which took 76 um2 (0.7% of the cell area) off the
       grade's build.
     - ``make utilization`` with ``UTIL_MAX=56.5`` and its failing case
       ``make utilization-case`` on the grade's routed DEF (run
       ``release_2_0``)
   * - R7-2
     - Release 2.0 plan. Spare scan flip-flops with tied clock, scan enable
       and scan input sit outside every chain, so the chain checks count them
       as unchained, timing reports them as unclocked, and an ECO that uses
       one gets a clock outside the balanced tree.
     - medium
     - Each spare flip-flop is clocked from the ``clk_core`` net before the
       clock tree is built, so the tree balances it, and is stitched by
       location into the nearest core chain with its data input tied low.
     - ``make spares-list`` (clock from a tree leaf, scan input and enable
       connected) and its failing case, the scan shift check through every
       chain with the 55 spare flip-flops in it, and the floorplan check's
       count of chained scan flip-flops (run ``release_2_0``)
   * - R7-3
     - Release 2.0 plan. Whether release 1.0's grid holds at 1.2 GHz would be
       known only after timing repair, when denser straps would take tracks
       from routed buses.
     - low
     - The scaled drop is stated (about 1.5% against 2.4%), and the floorplan
       analysis ran with 1.2 GHz currents before the first placement: 1.34% on
       VDD and 1.69% on VSS at 1.25 times 90.4 mW. The grid is kept.
     - ``make grade-ir-floorplan`` (run ``grade_ir_floorplan``), then
       sign-off's IR check on the routed grade (run ``release_2_0``)
   * - R8-1
     - Release 2.0 review. At ``+period_ns=0.833`` the testbench's 1 ps step
       runs ``clk_core`` at 0.834 ns and its cycle count divides time by
       0.833 ns, so the full sweep reads 2,051 cycles for 2,048 entries. The
       held-port phase expects the walk to outlast three APB accesses, which
       holds at 1.0 ns only.
     - medium
     - Release 2.1: a 1 fs step, ``clk_core`` at exactly ``+period_ns``,
       cycles counted as edges, and a held-port phase tied to the design's
       state. Both causes were traced first (run ``tb_trace_2_0``).
     - Twelve runs on the grade's RTL at 0.833, 0.9 and 1.0 ns (run
       ``tb_2_1``), sign-off's bench check at 0.833 ns with nothing pending
       (run ``release_2_1``), and CI's runs at 0.9 ns
   * - R8-2
     - Release 2.0 review. The grade's pins came from release 1.0's global
       placement DEF and the drop-in check compared the grade's LEF with
       release 1.0's of the same run, so a change to release 1.0's pins would
       move both and still pass, and the grade needed release 1.0's build.
     - low
     - The pins come from a committed pin contract generated from release
       1.0's LEF by ``scripts/views/pin_contract.py``. The grade's pin script
       reads it, and both LEFs are compared with it. The grade's floorplan and
       global placement DEFs are byte for byte those of the old script.
     - ``make pin-contract-check`` and ``make views-dropin`` with their
       moved-pin cases, in the grade's checks (run ``release_2_1``)
   * - R8-3
     - Release 2.0 review. The closure record gave the swap pass's 1,729
       cells to SLVT and the release's 0.69%, with no count in between.
     - low
     - ``make slvt-trace`` counts SLVT after each saved repair step. The swap
       pass and the power recovery share sessions with the repairs after
       them. They were first counted on a rerun of those stages that gave the
       same databases, and since R10-3 from DEFs that the hooks write.
     - ``make grade-slvt-trace`` and its cut-off DEF case (run
       ``release_2_1``), table in run ``grade_closure``
   * - R9-1
     - Release 2.1 plan. More hits than the poison queue and credits can take,
       spread over a bank, still let the lane finish (the hit FIFO and gather
       registers hold more), so the walk could end before the reads. A
       correct design may also clear the walk bit with writes still held.
     - high
     - 32 hits at indices 216 to 247 of one bank, more than the 26 that the
       lane's hit FIFO (5), its pair's gather register (1), the poison queue
       (16) and the credits (4) can hold, so the lane stops with entries left.
       The specification gives the depths, and the interface guide the walk
       bit's meaning.
     - Run ``counters`` at 0.833, 0.9 and 1.0 ns, and the hand change
       ``hand_walk_ends_with_entries_left`` (run ``tb_2_1_hand``)
   * - R9-2
     - Release 2.1 plan. No port shows the core edge that carries out an APB
       read, and allowing one edge either way lets an event moved to the next
       interval pass.
     - high
     - The interface guide states the carry-out edge for simulation without
       delays, the master notes it for every access, and no APB edge meets a
       core edge in any run: the testbench fails on one.
     - ``make bench-phase-case`` and the exact judgements of run ``counters``
       (run ``tb_2_1``)
   * - R9-3
     - Release 2.1 plan. A read-and-clear in the first APB cycle after a core
       reset is refused at one period and carried out at another, and no port
       state separates the two.
     - medium
     - The interface guide states a window in APB cycles around the fall and
       the rise of ``rst_core_n``. The testbench judges every access around a
       core reset by it, and reads across the window after a short and a long
       reset.
     - Run ``core_reset`` at three periods, and the hand change
       ``hand_core_refuses_after_reset`` (run ``tb_2_1``)
   * - R9-4
     - Release 2.1 plan. "Catch and cover what release 1.1's testbench did" had
       no baseline at 0.833 ns, and a phase that only stalls the walk would
       miss a walk bit that clears 50 cycles early.
     - high
     - Both testbenches ran the same mutants and coverage on release 1.1's RTL
       at 1.0 ns, and the new one on the grade's at 0.833 ns. The fall of the
       walk bit is judged against the walk's last read at the end of every
       walk.
     - Runs ``tb_2_1_baseline`` and ``tb_2_1_mutants``, and the hand change
       ``hand_walk_bit_falls_early``
   * - R9-5
     - Release 2.1 plan. A design fault that the stronger checks find had no
       place in a plan that allows no RTL change, and the bench patch was
       written against the old ``tb/``.
     - medium
     - The time base and crossing rules went into ``tb/`` and the counter
       checks into release 1.1's patch, rebased. A design fault found would
       stay as a listed miss of every release that has it, for a later
       functional ECO. None was found.
     - Runs ``tb_2_1`` and ``release_2_1``
   * - R10-1
     - Release 2.1 review. The stated reset window allowed a refusal until 11
       APB cycles after the fall of ``rst_core_n``, wider than release 1.1's
       bound after a short reset, and was seen on 5- and 40-cycle resets only.
     - medium
     - The outcome was measured at each APB cycle around resets of 21 lengths
       from 0.27 to 8 APB cycles at 0.833, 0.9 and 1.0 ns, and the window is
       stated from that and the synchronizers. The testbench judges every
       access around a core reset against it. The rows wider than release
       1.1's bound (after resets shorter than about four APB cycles) are listed
       as widened, since the design refuses up to 5.04 cycles after the rise.
     - Run ``core_reset``, ``+window_table`` (run ``tb_2_2``) and the hand
       change ``hand_core_refuses_after_reset``
   * - R10-2
     - Release 2.1 review. With several walk starts, the walk check took the
       start whose predicted fall agreed with the reads, so a walk bit that
       falls at another start's time passed.
     - low
     - The interface guide states which start ``SWEEP_CYCLES`` belongs to, and
       the reads are judged against that start alone.
     - The hand change ``hand_walk_falls_on_first_start``, which release 2.1's
       testbench passes (run ``tb_2_2``)
   * - R10-3
     - Release 2.1 review. Two SLVT counts of the grade's closure record came
       from a rerun outside the repository.
     - low
     - The grade's hooks write a DEF right after the swap pass and after power
       recovery, and the trace counts both. Every stage database, DEF, netlist
       and SPEF of the rebuild equals release 2.1's; the GDS differs only in
       its writer's dates.
     - ``make grade-slvt-trace`` (run ``grade_slvt_trace`` in
       ``grade_closure``)
   * - R10-4
     - Release 2.1 review. A coincidence of ``clk_apb`` and ``clk_core`` edges
       at the first edges of a run was said to go uncaught.
     - low
     - Traced: nothing was missed, since ``clk_apb``'s first edge comes at its
       offset plus 5 ns, and the skip of edges at time zero never acted. The
       skip is removed, and a case places the only coincidence at the first
       APB edge.
     - ``make bench-phase-case`` (cases ``apb_phase_coincide`` and
       ``apb_phase_first_edge``)
   * - R11-1
     - Release 2.2 plan. No document stated the edge at which a walk's word
       reaches ``ERR_STATUS`` and ``ERR_LOG``, so a testbench could not aim the
       arming write at it, and an RTL in which the arming write wins would
       pass.
     - medium
     - The interface guide states that the word at index k takes effect at
       edge E + 8 + k after the ``FAIL_SET`` that starts a walk on an idle
       block. The error log cases of run ``ecc`` aim arming and clearing
       writes at that edge
       and the edges on either side, and checks each was carried out there.
     - The error log cases of run ``ecc``, and the hand changes
       ``hand_arming_write_wins`` and
       ``hand_overflow_clear_wins`` (``make grade-eco-hand-changes``)
   * - R11-2
     - Release 2.2 plan. Release 1.1's router rerouted the whole database and
       moved neighbouring and clock nets, which the frozen clock tree item
       does not see.
     - medium
     - Only the touched nets are routed, in scratch sessions from the DEF with
       every other net held as special wiring; new and losing nets on M2 to
       M4, and nets that only gain a pin keep their wires and take a branch.
       The unchanged layers are named under ``[frozen]`` layers, and the
       nets-rerouted goal is the touched nets with stated room.
     - ``make grade-eco-wiring`` (every other net, clock nets included, equal
       to release 2.0's) and ``grade-eco-masks``, each with its failing case;
       sign-off's frozen check (run ``release_2_2``)
   * - R11-3
     - Release 2.2 plan. ``32'h5643_0102`` reads as release 1 revision 2,
       which a later functional ECO of release 1.1 would also take.
     - low
     - Release 2.2 reads ``32'h5643_0202``, and the ``ID`` row lists every
       release's value.
     - The error log cases of run ``ecc`` (``ID`` read) and the interface
       guide's ``ID`` row
   * - R12-1
     - Release 2.2 review. The worst path (``hp_req_data[109]`` to
       ``u_hp_req.head_check[5]``) moved from +16.3 to +17.0 ps while none of
       its nets was touched, so a metal-only ECO cannot promise unchanged
       timing outside its nets.
     - low
     - Traced: the path is unchanged. The edit's nets couple onto two gated
       clocks of ``u_apb``, which moves the mean clock arrival by 3.6 fs, and
       the port budgets' reference pin (the register nearest that mean) moved
       to a register whose late arrival is 0.766 ps earlier. No fix: a later
       ECO's record states that port budgets can move by such a step.
     - Run ``release_2_2``, section "Setup outside the touched nets"
   * - R12-2
     - Release 2.2 review. The release run started from 390ba5a and was brought
       to 27edb3c before its last step, so its figures do not come from one
       run of one commit.
     - low
     - Release 3.0's clean run is of one commit, which its record and the
       README name, and ``make signoff`` now builds every release in one
       target from that checkout.
     - Runs ``release_3_0`` and ``release_3_0_repair``
   * - R12-3
     - Release 2.2 review. M1 is held by the project's mask comparison, not by
       sign-off's frozen check, and the README did not say so.
     - low
     - The README's release 2.2 section names the check that holds each
       unchanged layer.
     - README, section "Release 2.2"; ``make grade-eco-masks`` with its case
   * - R12-4
     - Release 2.2 review. The error log's arming and clearing writes are aimed
       only on a walk that ``FAIL_SET`` starts on an idle block.
     - low
     - None in release 2.2 or 3.0, whose testbench is locked. It stays listed
       under the README's known limitations.
     - Not covered
   * - R13-1
     - Release 3.0 plan. The planned outline gives 64.6% utilization, while
       the requirements' 56% and the project's checks would fail release 3.0.
     - medium
     - The specification states release 3.0's 64.6% before the first
       placement. The floorplan check holds release 3.0 to 55.4 to 64.6% at
       global placement and the utilization check to at most 65.1%, for
       release 3.0 alone; releases 1.0 to 2.2 keep 48 to 56% and 56.5%.
     - ``make compact-checks`` (floorplan and utilization with their cases);
       run ``compact_trial``, where release 1.0's band fails the trial
   * - R13-2
     - Release 3.0 plan. A trial of release 2.2's netlist, repaired at 0.833
       ns, over release 1.0's straps, would hide the 1.0 GHz paths and measure
       a grid that release 3.0 does not build.
     - medium
     - The trial synthesizes release 2.2's RTL at 1.0 ns with release 1.0's
       script and constraints, and its grid is the one that the floorplan IR
       analysis with the new bumps keeps.
     - Run ``compact_trial``
   * - R13-3
     - Release 3.0 plan. Its sources were named in two ways, which would differ
       if the grade had its own RTL change.
     - low
     - ``make compact-src`` copies release 2.2's patched sources (the copy
       that ``grade-eco-src`` writes) and only resets the design file's core
       period and flow.
     - Equivalence of release 3.0's routed netlist with release 2.2's RTL, and
       its refusal against release 2.0's (``make compact-final-equiv-case``)
   * - R13-4
     - Release 3.0 plan. The port list gives 260 pins on the west edge and 149
       on the north, against 261 and 150.
     - not a fault
     - None. The specification's pin table counts ``hp_rst_n`` on the west
       edge and 131 ``link_*`` pins (``link_rst_n`` among them) on the north,
       which the plan's port summary leaves out. The counts stay as the
       specification gives them.
     - Floorplan check ``pin_sides`` and ``pin_order`` on release 3.0's
       placement (598 signal pins)
   * - L-1
     - The first outline left out scan flip-flops and hold buffers, and did not
       say whether 56% applied before or after placement.
     - low
     - The outline was recomputed to about 26,900 um2 (180 by 150 um) with
       both, and 56% binds the final placed figure.
     - First synthesis, first placement
   * - L-2
     - Tracker macros placed apart need two pin channels, and the pending map
       crowds the west third.
     - low
     - The tracker macros are stacked with their pins facing one channel, and
       the density of the west third is checked.
     - First placement
