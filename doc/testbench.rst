BOLIDE-VCU testbench
====================

The testbench ``bolide_vcu_tb`` drives the block ``bolide_vcu`` (instance
``dut``) from its ports alone and checks every response, poison write,
register and counter against a reference model written from BOLIDE-VCU
interface and the specification. It reaches into no part of the design. Each
run is chosen with ``+test=NAME``. A run that passes prints ``BENCH PASS``
alone as its last line, as sign-off requires. One that fails prints ``BENCH
FAIL`` with the first mismatch.

Running it
----------

``make bench`` builds the bench with Verilator under ``build/tb/`` and runs
every run with ``+period_ns=1``, as sign-off does. It prints one line per run
with its verdict and wall time, and fails if any run fails. ``make bench-sim``
runs the same list in the team's simulator (four-state). To repeat one run,
call the binary directly::

   build/tb/obj/vbench +test=race +seed=3 +period_ns=1

``+seed=N`` changes the random traffic (default 1). ``TB_VFLAGS`` and
``TB_PLUSARGS`` pass extra options to the build and the runs, for example
``--x-initial unique`` with ``+verilator+rand+reset+2`` to start the design
from a random state. Every run prints a line per phase, so a log shows where a
failure happened.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/bolide_vcu_tb.sv``
     - Top: clocks, resets, the design, the partners, port monitor,
       protocol checks and the runs
   * - ``tb/vcu_ref_model.sv``
     - Reference model (package ``vcu_ref_pkg``) and stimulus class
       (package ``vcu_stimulus_pkg``)
   * - ``tb/vcu_link_model.sv``
     - Link partner: holds credits, sends one message per cycle while it
       holds one, reset by ``link_rst_n``. It shows the message it drives to
       the stimulus, so that no response is scheduled twice
   * - ``tb/vcu_hp_model.sv``
     - Home pipeline partner: request queue with valid before ready,
       ``hp_rsp_ready`` pattern, reset by ``hp_rst_n``
   * - ``tb/vcu_mc_model.sv``
     - Memory controller partner: grants a loop of poison credits from the
       first cycle after ``poison_rst_n`` rises and returns each after a set
       delay, reset by ``poison_rst_n``
   * - ``tb/vcu_apb_master.sv``
     - APB master with a job queue, which can also pulse ``rst_apb_n`` before
       or during an access, and records the time of each setup phase
   * - ``tb/models/``
     - Behavioural macro models with access counts and a coupling fault
   * - ``tb/cells/``
     - Clock gate cell for RTL simulation only (sign-off brings its own)
   * - ``tb/tb.mk``
     - ``bench`` and ``bench-sim`` targets

``clk_core`` takes its period from ``+period_ns``. ``clk_apb`` runs at 10 ns,
offset by 0.37 ns (its first edge comes at 5.37 ns), so its edges never meet
the core's. Bench inputs change on the falling edge of their clock and outputs
are sampled on the rising edge.

The reference model
-------------------

The model is a SystemVerilog class fed by the port monitor. It keeps the
failed mask as sent, the viral flags, all 2,048 directory entries (state,
owner, line address, injected error), the tracker entries as the home
pipeline allocated them, the counters and the error registers.

* When the mask gains a socket, the model predicts the whole walk at once:
  one poison write (source 0) for every valid line of that socket, none for a
  poisoned or uncorrectable line, and the counts of corrected and
  uncorrectable words. A corrected word that is not a hit keeps its error, so
  the next walk counts it again. Every open (snoop, socket) pair of that
  socket becomes answerable by the walk.
* A directory write whose owner has failed is expected poisoned with source 1.
  A tracker allocation with a failed socket pending is expected to be answered
  at once by one response of kind allocation.
* A write or allocation within 16 cycles of a mask change, or before the
  change is seen on ``viral_failed``, may take either outcome. The model
  accepts either and still requires exactly one.
* A directory write over a line whose walk poison is still due makes that
  poison write optional, because the walk decides on the newer data.

Poison writes are matched by line address and responses by tracker entry, so
the order between entries is free. Each line the bench writes has its own
address, made from a serial number times an odd constant, so every address bit
toggles. Forwarded responses must equal the link message bit for bit.
Synthesized responses must carry the entry's transaction ID, requester and
address, zeros elsewhere, and only sockets that are pending, unanswered and
allowed for their kind.

The bench also holds itself to the rules of use. A live socket's snoop
response reaches ``link_valid`` no earlier than eight cycles after the transfer
of the allocation that it answers, and the model counts the responses sent at
exactly eight. A failed socket's late response can meet a newer snoop of its
entry sooner, because it answers none. A live socket sends only responses that a pending pair waits for. A
socket is cleared through ``FAIL_CLR`` only when no response of it is queued,
scheduled or on the link. A response from a snoop before a core reset is the
one deliberate exception, in ``core_reset``.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Rule
   * - Exactly once
     - No (snoop, socket) pair is answered twice, and at the end every pair
       has been answered
   * - Order for one entry
     - A walk response leaves after every forwarded response of its entry
       whose link message came ahead of the failure message that decided the
       walk response. A walk that ``FAIL_SET`` started is not judged, because
       its mask change keeps no order with the intake buffer
   * - Poison writes
     - Each expected write once, with exact address, owner, index and source,
       and no other
   * - Link credits
     - The link never holds more than 16 credits, holds exactly 16 when the
       block is quiet, and sends only while it holds one
   * - Poison credits
     - No write without a granted credit, at most 16 unused credits
   * - Channel resets
     - The three channel resets are equal, and while they are low no credit,
       response, poison write or ``hp_req_ready`` is driven
   * - Response port
     - ``hp_rsp_valid`` and ``hp_rsp_data`` hold until taken
   * - Unknown values
     - No control output is X or Z once the core reset has reached the
       channel resets, nor ``hp_rsp_data`` or ``poison_data`` while valid
   * - Viral wires
     - ``viral_failed`` and ``viral_sockets`` show only sockets that failed or
       raised viral, and ``viral_active`` is their OR
   * - Registers
     - At each quiet point every register is read and compared with the
       model, ``SWEEP_CYCLES`` included where the last walk is known, and two
       undefined offsets must answer PSLVERR
   * - After a core reset
     - In the first APB cycle after ``rst_core_n`` rises, ``STATUS`` reads
       ``init_busy`` alone and ``INJECT`` reads zero, then ``INJECT`` is
       written. An access refused with PSLVERR is retried while the reset
       window of BOLIDE-VCU interface allows a refusal, and a refused read
       must return zero. A refusal outside the window fails the run
   * - Watchdog
     - A run that has not ended after 200 us of simulated time fails

Outputs are judged only after the core reset has reached the channel resets,
so a start from a random or all-ones state is not judged.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - Case and check
     - Covers
   * - ``sweep_clean``
     - Register reset values. A walk with no hits started by a failure
       message, then one started by ``FAIL_SET``, with ``STATUS`` read during
       each, a repeated failure that starts no walk, and ``FAIL_CLR``. Prints
       ``sweep_clean_cycles`` from ``SWEEP_CYCLES``, which must be exactly 256.
       Late responses of a failed socket that arrive after the walk answered
       for it are dropped and counted, and only then is the socket cleared and
       snooped again. Every pending bit of all 256 entries is cleared once by
       a walk (eight failures in turn, ``STATUS.idle`` low until the last) and
       once by a forwarded response.
     - Goal ``sweep_clean_cycles``, stale response after a mask clear
   * - ``sweep_full``
     - Every entry valid and owned by socket 5, four poison credits each
       returned in the cycle after its write. One poison write per entry, exact
       addresses. Prints ``sweep_full_cycles`` (first to last poison write,
       both included) and ``directory_entries``. A second walk over the
       poisoned lines sends nothing.
     - Goal ``sweep_full_cycles``
   * - ``workload``
     - The peak workload of the specification. The directory is written so
       that two lane reads in thirteen hit, each line once, and sockets 0 to 6
       fail 136 cycles apart, so no tracker walk ends in the window.
       Allocations and rewrites of socket 7's lines, bank by bank in turn,
       alternate on the home pipeline port, and the link carries one message
       per cycle. The window runs from the edge that raises the first poison
       write to the edge that takes the last. Checks the poison port, the link
       and every macro busy in at least 98% of its cycles, the home pipeline
       port in 95%, and exactly the 923 planned poison writes. Prints the
       window for power (``workload_start_ns``, ``workload_end_ns``), the busy
       counts and shares and each macro's accesses.
     - DR-8
   * - ``race``
     - Failure-to-response bound on an idle block (12 cycles, printed as
       ``failure_to_response_cycles``). Socket 1's responses to 62 snoops in
       both tracker lanes sent after its failure, each two cycles later than
       the record before, so they arrive from well before to well after the
       walk's read of their record, also with ``hp_rsp_ready`` low half the
       time. Responses at exactly eight cycles after their allocation, on a
       quiet block and during a walk with allocation responses beside them.
       Race priority: sockets 2 and 1 fail a cycle apart, and socket 1's
       response to record 40 (pending on both) and to record 41 of lane 1 is
       sent at each offset from -6 to 6 around the walk's read. The pattern
       must switch once from forwarded to walk, and a forwarded response of
       record 40 leaves before the walk's answer for socket 2 alone. Order for
       one entry: with ``hp_rsp_ready`` held low, four forwarded responses
       sent before a failure must leave ahead of their entries' walk answers.
     - DR-10, race at L = R+1, order rule
   * - ``alloc_mask``
     - Allocations that follow the walk's reads of lane 0, one every two
       cycles, at 13 offsets from six records behind to six ahead, with
       socket 3 of every allocation failing in mid-stream. Each allocation is
       answered once with its own transaction ID, by the walk before the
       change and at allocation after it. Home writes of socket 7 lines to
       every other index of one bank, overtaking the walk's reads of socket 4
       hit lines there, in four banks: each old line is poisoned or replaced,
       and socket 7's walk then poisons every new line once, so no cancelled
       write-back overwrote one. Allocations one per cycle from 8
       cycles before to 24 after a failure message on an idle walk. Directory
       writes from 8 before to 8 after a failure: each line poisoned once.
       Writes replacing hit lines as the walk reaches them. New snoops to
       failed sockets while no walk runs, answered at allocation. Mixed traffic
       with failures and clears.
     - DR-4, allocation at a mask change with a read in flight, allocation to
       a failed socket
   * - ``backpressure``
     - All 256 snoops orphaned with ``hp_rsp_ready`` low for 100 cycles. The
       response queue held with 12, 14, 16 and 18 forwarded responses ahead of
       a failure that orphans 24 snoops in both lanes, with ``STATUS`` read
       meanwhile. Six rounds of 48 allocations to a failed socket with
       ``hp_rsp_ready`` low for 100 cycles: ``hp_req_ready`` must fall,
       nothing is lost, traffic resumes. A walk against slow poison credits,
       and random response stalls.
     - DR-5, DR-14, walk reads without slots
   * - ``core_reset``
     - Core reset alone at peak traffic. Partners reset by the channel
       resets. A failure message sent in the first cycle after the credits
       return must reach the mask. Six poison credits granted from the first
       cycle after ``poison_rst_n`` rises must carry six writes. A response to
       a snoop from before the reset is dropped and counted. Core resets after
       an odd number of APB accesses with ``INJECT`` and the ``BIST_CTRL``
       background set, while a write waits, and of 6 ns around an access:
       PSLVERR within 8 APB cycles for an access made in reset, nothing
       carried out later, every register but ``ID`` and ``CONFIG`` zero
       afterwards. Reads of ``ID`` around core resets of 21 lengths from 0.27
       to 8 APB cycles, one per APB cycle around the fall and the rise, each
       judged by the reset window. Two more core resets, the second in scan
       mode, where the channel resets must fall two cycles sooner after the
       raw reset, and an APB reset in scan mode with an access in its first
       cycle. Each core reset is followed by the accesses of the check "After
       a core reset".
     - DR-2, DR-3, R2-3, R2-4, R2-5
   * - ``apb_reset``
     - Read-only registers refuse writes, background 7 is refused, writes to
       seven undefined offsets (some aliasing a register in their low bits)
       are refused with no effect, two writes to one register land in order,
       ``FAIL_CLR`` is refused during a walk. APB reset alone in mid-traffic
       after an odd number of accesses, with a read in its first cycle that
       must complete. APB reset during a write, which is never carried out
       later.
     - DR-3
   * - ``ecc``
     - Malformed link and home pipeline messages. Single errors on 17 lines
       and double errors on 9 lines (address, owner, state and check bits)
       through ``INJECT``. Corrected lines are poisoned with their true fields,
       uncorrectable ones never. ``CNT_CORR``, ``CNT_UNCORR``, ``ERR_LOG`` and
       ``ERR_STATUS`` match, the next walk counts the uncorrectable words and
       the corrected misses again, and rewriting them clears them. A single
       error at each of the 64 bits of a word in every bank, each line a hit
       poisoned with its true fields. Home writes of socket 1 lines that
       replace walk reads in flight while socket 1 fails, in 16 walks from
       idle (see below).
     - DR-13, home write and mask change with a read in flight
   * - ``bist``
     - BIST with the solid background at the end of the core reset. A BIST
       start refused in mid-walk and with live pending bits, with the state
       unchanged. A BIST started over APB while link messages arrive, with
       ``STATUS.bist_busy`` read, then the cleared directory and the kept
       mask, flags and counters. Coupling faults that only one background
       separates: bits 9 and 8 of word 17 of bank 3 (missed by the solid
       background, caught by background 1), bits 12 and 8 of word 100 of
       tracker bank 1 (passed by background 2, caught by 3), bits 8 and 0 of
       word 255 of bank 6 (caught by 4), bits 0 and 16 of word 0 of tracker
       bank 0 (caught by 5). Background 6 passes.
     - DR-6, DR-7
   * - ``second_failure``
     - A second failure at each cycle from 247 to 263 after the first, with
       lines and snoops of the late socket that only a restart reaches: every
       one answered, ``CNT_SWEEPS`` up by one while the walk is extended and
       by two after it ended, with a single switch. Three quarters of the
       directory owned by sockets 1, 2 or both, and socket 2 failing 100
       cycles into socket 1's walk: every line of both sockets poisoned once,
       one walk counted, ``SWEEP_CYCLES`` at least 256 plus the gap.
       ``FAIL_CLR`` refused meanwhile. A later failure starts a new walk.
     - R2-1, second failure at the end of a walk

Home writes at a mask change with a read in flight
--------------------------------------------------

A home write granted one or two cycles after the walk's read of its entry
replaces the copy in flight, and the compare two or three cycles later uses the
mask of its own cycle. When the write's owner fails between the grant and the
compare, the walk hits the new line. The ``ecc`` run covers this case in 16
walks from idle. In each walk, eight writes of socket 1 lines go to the eight
banks a cycle apart, each to the entry that its bank read one cycle before (two
cycles in the last eight walks). Socket 1 then fails. The bench moves the
failure from walk to walk until the first line stored poisoned by its own write
is the third. The new mask then first applies one cycle after the grant of the
second write and two cycles after that of the first. Thirty cycles later, lines
of socket 7 overwrite the same entries before the walk comes back to them. Each
bank leads once in each half, and the leading write carries a single error
through ``INJECT``, at bit 2 in the first eight walks, then at Hamming parity
bit 60 and at the overall parity bit 63. The words left with errors by the
earlier phases are rewritten first, because a walk that a second failure
extends reads some entries twice.

Along the eight banks, a line that is never poisoned may be followed by one
that the walk poisons, and that by one that its own write poisons, but never
the reverse, because a later write meets a mask no older than an earlier one.
Every poison write must carry the line's true fields. The bench prints the
pattern of each walk, for example ``WWHHHHHH``. ``CNT_CORR`` and
``ERR_STATUS.dir_corr`` are not judged from this phase on, because the copy in
flight and a read of the stored word may each count the error.

Protocol model counterexamples
------------------------------

Each counterexample of BOLIDE-VCU protocol models has a directed case. The
ports do not show the read edge R, so each case sweeps its timing across the
point of the counterexample, cycle by cycle, and checks the outcome at every
step.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Counterexample
     - Run
     - Case
   * - Race at L = R+1
     - ``race``
     - Race priority, offsets -6 to 6. The last forwarded offset is L = R+1
   * - Allocation at a mask change with a read in flight
     - ``alloc_mask``
     - Allocations following the walk's reads, 13 stream offsets
   * - Second failure at the end of a walk
     - ``second_failure``
     - Second failure 247 to 263 cycles after the first
   * - Walk reads without slots
     - ``backpressure``
     - Response queue held with 12 to 18 forwarded responses
   * - Allocation to a failed socket
     - ``alloc_mask``
     - New snoops to failed sockets while no walk runs
   * - Stale response after a mask clear
     - ``sweep_clean``
     - Late responses dropped before the clear, then new snoops of the socket

The runs were tried on copies of the RTL with one rule switched off each.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Rule switched off
     - Run
     - First mismatch
   * - Race window ignored by the walk
     - ``race``
     - A pair answered twice, in the race sweep and again in race priority
   * - In-flight record not replaced
     - ``alloc_mask``
     - A walk response with the old transaction ID, at stream offset -3
   * - No response slot reservation
     - ``backpressure``
     - A walk response ahead of a forwarded one, in the first phase, then
       pairs never answered
   * - No mask check at allocation
     - ``alloc_mask``
     - A walk answer for a socket that the allocation should have answered,
       in the first stream
   * - Directory read in flight not replaced by a home write
     - ``alloc_mask``
     - A new line of socket 7 never poisoned, because the old line's
       write-back overwrote it
   * - Write-back not cancelled by a later home write
     - ``alloc_mask``
     - The same

The restart case was not tried that way. The stale-response case follows the
rule of use, so it has no failing variant.

Results
-------

Sign-off's bench check (``signoff run signoff/bolide_vcu.toml --only
bench``, run ``verif_bench_3``, on the bench of commit ``f2ef868``) passes all
eleven runs, built by Verilator 5.046 with ``--x-initial unique``. The runs
take 10.1 s of wall time together, ``bist`` 3.9 s and ``ecc`` 1.5 s of it.
``make bench`` gives the same verdicts from an all-zero start, with seeds 1 to
8, and ``make bench-sim`` passes all eleven runs in the four-state simulator,
both on the same bench.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Figure
     - Value
     - Run
   * - ``sweep_clean_cycles``
     - 256
     - ``sweep_clean``
   * - ``sweep_full_cycles``
     - 2048
     - ``sweep_full``
   * - ``failure_to_response_cycles``
     - 10
     - ``race``
   * - Poison port busy
     - 923 of 923 cycles (100%)
     - ``workload``
   * - Link messages
     - 923 of 923 cycles (100%)
     - ``workload``
   * - Directory macro accesses
     - 923 of 923 cycles (100%) for each
     - ``workload``
   * - Tracker macro accesses
     - 923 of 923 cycles (100%) for each
     - ``workload``

The workload figures come from run ``verif_bench_3``, and run
``verif_bench`` on commit ``054c113`` gave the same. ``make bench`` gives the
same workload figures with seeds 1 to 12. The
workload before its traffic was planned (run ``bench_c86e278``) kept the poison
port busy in 2,048 of 2,087 cycles, the directory macros in 86 to 90% and the
tracker macros in 58% of a window of 2,100 cycles.

Mutants
-------

Sign-off's mutant check (``signoff run signoff/bolide_vcu.toml --only
mutants``) has drawn the same 50 mutants in every run since ``c86e278``,
because the draw follows the RTL's own text and the RTL has not changed. Run
``mutants_c86e278``, on a clean checkout of commit ``c86e278``, caught 28 of 30
mutants drawn over all modules (the bar is 26) and 19 of 20 in control logic
(the bar is 14). Run ``verif_mutants_1``, on the bench of commit ``054c113``
with the planned workload, gives the same counts and survivors. Run
``verif_mutants_4``, on the bench of commit ``f2ef868``, catches 29 of 30 and
20 of 20.

The first run, ``mutants_1`` on the bench of commit ``114d748`` and the RTL
before ``c86e278``, caught 25 and 19. Its survivors, and what was added for
each, follow.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Survivor in ``mutants_1``
     - Behaviour left untested
     - Test added, and the result
   * - ``vcu_ecc_decode``: one ``syndrome == column`` stuck at 0 in bank 0
     - Correction of one bit position. Single errors reached only 17 positions
       spread over the banks
     - A single error at every bit of a word in every bank (``ecc``). Caught
       in ``mutants_2``
   * - ``vcu_mbist``: ``mismatch[6]`` stuck at 0
     - The failure report of bank 6. The only coupling fault sat in bank 3
     - Faults in bank 6 and in both tracker banks (``bist``). Later draws no
       longer hold it, so it was not judged again
   * - ``vcu_fifo``: bit 31 of entry 4 of the hit FIFO of lane 7 stuck at 0
     - Line address bits above bit 27, which the bench never set
     - Line addresses from a serial number times an odd constant, in every
       run. Caught by ``backpressure`` in ``mutants_2``
   * - ``vcu_pending_map``: the walk's clear of socket 6 in entry 186 stuck
       at 0
     - Walk clears of most (entry, socket) bits
     - Every pending bit cleared once by a walk and once by a response
       (``sweep_clean``). Caught in ``mutants_2``

Three mutants survived in ``mutants_c86e278``.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Survivor in ``mutants_c86e278``
     - Behaviour left untested
     - Test added, and the result
   * - ``vcu_dir_lane``: reset term of the gate of the copy that replaces a
       directory read in flight, lane 1, inverted (control)
     - The copy is then loaded in every cycle, not only with its write. The
       write's own register cannot change before the copy is used, so the
       only difference is a copy taken one cycle late from a write granted
       one cycle after the read. If the owner's failure reaches the lane in
       exactly that cycle, the copy is the poisoned form and misses. The line
       stays valid, and a newer write can replace it before the walk returns
     - Home writes at a mask change with a read in flight (``ecc``). The
       pattern reads ``W-HHHHHH`` where ``WWHHHHHH`` is due, so the order
       check fails. Caught in ``verif_mutants_3`` and ``verif_mutants_4``
   * - ``vcu_ecc_pkg``: bit 3 of the injected bit index stuck at 1 in the
       syndrome kept with a replacing copy, lane 7
     - A home write with an injected error that replaces a read in flight
       and becomes a hit, which needs a mask change between the write's
       grant and the compare. The copy is then corrected at bit 10 where
       the error sits at bit 2
     - The same case, with the leading write's error at bit 2 in every bank.
       The poison write carries a wrong address. Caught in
       ``verif_mutants_3`` and ``verif_mutants_4``
   * - ``vcu_fifo``: reset term of the clock gate of entry 0 of the hit FIFO
       of lane 0 stuck at 0
     - None that a port shows (see below)
     - None. It survives in ``verif_mutants_4``

The FIFO survivor cannot be seen at any port. The entry's data has no reset
value. With the term lost, it keeps its old word through a core reset instead
of loading whatever the lane presents in the reset. The reset sets both
pointers to entry 0 and empties the FIFO, so the next push writes entry 0 at
the same edge that makes it valid. The poison gather takes a lane's head only
while that head is valid, and ``poison_data`` is loaded only when a write is
sent. The old word is therefore always written over before anything reads
it. A copy of the RTL with the term removed from entry 0 of every FIFO passes
all eleven runs.

Coverage
--------

Sign-off's coverage check over all eleven runs (run ``verif_coverage_2``, on
the bench of commit ``f2ef868``) reaches 100% of lines (897 of 897) and 99.18%
of branches (361 of 364), against a bar of 90%. No exclusion is used. What is
not reached is the saturation of the 16-bit counters and of ``SWEEP_CYCLES``,
which needs 65,535 events or cycles. Run ``coverage_c86e278``, before the home
writes at a mask change were added, reached 98.99% of lines (882 of 891) and
98.35% of branches (358 of 364). It missed the syndrome of an injected error
kept with a replacing copy.

Known misses
------------

None at present. The two misses of the previous RTL, a credit pulse in the
first cycle of the channel resets (``core_reset``) and a dropped response to an
allocation accepted while responses were held (``backpressure``), no longer
occur.

Open points
-----------

These are places where the interface guide leaves the outcome open. The bench
checks the reading given here.

* The intake buffer is taken to keep link order, so a response sent ahead of a
  failure message is decided before it. The order check for one entry rests on
  this.
* A read refused after a core reset is taken to return zero, as one made
  during the reset does.
* ``SWEEP_CYCLES`` of a walk with hits. The bench accepts 256 to 260 for a
  walk with one hit in each bank.
* The five-cycle bound from tracker grant to ``hp_rsp`` is not visible at the
  ports. The bench checks the 12-cycle bound from ``link_valid`` instead.
* ``FAIL_SET`` and ``FAIL_CLR`` are taken to read the failed mask.
* Reserved register bits are not checked.

Not checked
-----------

* ``ERR_LOG`` when two uncorrectable words share the last index.
* Scan: ``test_mode`` and ``test_se`` stay low, and ``test_so`` is not read.
* ``SWEEP_CYCLES`` of walks with many hits, other than the lower bound in
  ``second_failure``.
* Outside a mask change between a write's grant and the compare, whether the
  walk decided on the replacing copy of a directory read in flight shows only
  in the poison writes of the old lines, which the replacement makes optional.
* Counter saturation at ``16'hffff``.

Release 1.1
-----------

Release 1.1 adds a read-and-clear alias of each of the six counters at its
offset plus ``0x040`` (``0x060`` to ``0x074``) and changes ``ID`` to
``32'h5643_0101`` (BOLIDE-VCU interface, sections "Registers", "Counters" and
"Resets"). Its testbench is release 1.0's with ``eco/tb.patch`` applied, and
``eco/tb_design.patch`` adds the run ``counters`` to the design file's bench
runs. ``make eco-src`` applies both, after the RTL patch, to a copy in
``build/eco/src``, and sign-off's bench, mutant and coverage checks on
``signoff/bolide_vcu_eco.toml`` build that copy. Release 1.0's own bench in
``tb/`` is unchanged and still judges release 1.0.

Model
~~~~~

The model counts every counter at the point that the interface guide gives,
and keeps for each counter the events that read-and-clears have taken. A plain
read must return the events counted less those taken, held at ``16'hffff``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - How the model counts it
   * - ``CNT_CORR``, ``CNT_UNCORR``
     - Predicted for the whole walk when the mask gains a socket, so they are
       exact once the walk has ended
   * - ``CNT_RSP_DROPPED``
     - Link responses, less forwarded ones, less responses that still wait to
       be forwarded. A response to a pair that a queued walk response already
       answers counts as dropped when it arrives
   * - ``CNT_POISON``
     - Each poison write at the port, in its cycle
   * - ``CNT_SYNTH``
     - Each synthesized response at ``hp_rsp``, and in a walk that ends with
       ``hp_rsp_ready`` low, each walk response that no link response can race
       as soon as the walk has ended, since it is then in the response queue
   * - ``CNT_SWEEPS``
     - Each walk that the bench starts, as in release 1.0

A read-and-clear made at a quiet point must return the model's value, and the
count restarts. Since release 2.1 one made in traffic is judged on its own at
the core edge that carries it out (see Release 2.1 below). Its value is also
taken off the model's count, so the next plain read at a quiet point still
checks that the values read and that plain read add up to the events counted.

Run ``counters``
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Phase
     - Case and check
   * - Peak workload
     - The ``workload`` run's traffic with read-and-clears of ``CNT_CORR`` to
       ``CNT_SYNTH`` in turn throughout (46 reads), one of them in the first
       cycle after an APB reset in mid-traffic. The values read plus a final
       plain read equal the model's totals
   * - Core reset
     - A read-and-clear in flight when the core enters reset returns zero with
       PSLVERR, or the counter's value. An alias read made in the reset
       returns zero with PSLVERR within eight APB cycles, and an alias write
       ends with PSLVERR. In the first cycle after the reset an alias read
       returns zero, retried as in the check "After a core reset", and an
       alias write ends with PSLVERR. Every alias then reads zero
   * - Each counter alone and in turn
     - Two walks over lines with three single and two double errors, five
       hits and seven orphaned snoops, and eleven late responses, so every
       counter holds a different value. Writes of ``32'hffff_ffff`` and zero
       to every alias end with PSLVERR and change nothing. Each alias is read
       in turn and must return its counter, after which only that counter
       reads zero. A third walk is then cleared in the reverse order.
       Offsets ``0x05C``, ``0x078`` and ``0x07C`` refuse reads and writes
   * - Held ports
     - Ten snoops orphaned in both tracker lanes, two of them also answered by
       a live socket, and 32 hits at indices 216 to 247 of bank 3, with
       ``hp_rsp_ready`` held low and no poison credit returned. Once the four
       credited writes have left and the lane has stopped, two STATUS reads
       must both see the walk running, with a read-and-clear of ``CNT_SYNTH``
       and of ``CNT_POISON`` between them. The credits are then returned, and
       after the walk every counter is read and cleared: ``CNT_SYNTH`` holds
       the responses that never left, and ``CNT_RSP_DROPPED`` is zero with two
       forwarded responses queued. Three late responses then read as three
       drops. After the response port is released every counter reads zero.
       Release 1.1's phase had six hits spread over six banks (see Release
       2.1)
   * - Events in every cycle
     - Read-and-clears of ``CNT_POISON`` and ``CNT_SYNTH`` in turn through a
       full sweep that also orphans all 256 snoops (31 reads), so every clear
       meets an event. Read-and-clears of ``CNT_SWEEPS`` over seven walks,
       each started from the link at a different offset against the reads
       (22 reads). Both add up to the model's totals
   * - APB reset
     - Read-and-clears cut by an APB reset 1 to 6 APB cycles into the access:
       the counter then reads its value, or zero if the core had carried the
       read out. An alias write cut by an APB reset changes nothing. In the
       first cycle after an APB reset an alias read completes with the
       counter's value, and an alias write ends with PSLVERR
   * - Saturation
     - A late response dropped in every cycle for 3,000 cycles with
       read-and-clears of ``CNT_RSP_DROPPED`` throughout (44 reads), which
       add up. Then 65,635 drops: the plain read and the alias read return
       ``16'hffff``, the counter then reads zero, and seven more drops read
       seven

In run ``eco_verif_1`` the held-port phase saw 6 of the 10 responses counted at the
read in mid-walk and the other 4 at the read after it, with none at
``hp_rsp``. In every cut read-and-clear the core had already carried the read
out, so the outcome in which the counter keeps its value did not occur. In
release 1.1 the read-and-clears made in traffic were judged only through the
sums.

The patch also changes release 1.0's runs. ``ID`` is expected at
``32'h5643_0101``, each register check reads ``0x078`` as a third undefined
offset, and the ``apb_reset`` run also writes ``0x078`` and ``0x07C``. None of
release 1.0's undefined offsets lay in ``0x060`` to ``0x074``.

Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

These runs were made on the patched copy from commit ``acfcc84``. A later
change to one comment of the bench patch was followed by run ``eco_verif_2``
(lock, design and bench), with the same result.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Check
     - Result
     - Run
   * - Bench, twelve runs
     - All pass, 11.6 s of wall time together, ``counters`` 3.2 s of it. The
       workload figures equal release 1.0's
     - ``eco_verif_1``
   * - Mutants
     - 29 of 30 over all modules (bar 26) and 20 of 20 in control logic (bar
       14)
     - ``eco_verif_mutants_1``
   * - Coverage
     - 100% of lines (897 of 897) and 99.73% of branches (363 of 364), bar
       90%. Only the saturation of ``SWEEP_CYCLES`` is not reached
     - ``eco_verif_coverage_1``
   * - Simulator (four-state), twelve runs
     - All pass
     - By hand, in the style of ``make bench-sim``

The only survivor is the reset term of the clock gate of entry 0 of lane 0's
hit FIFO, which no port can show (see Mutants above). The draw took one mutant
in the register file, a bit of ``CNT_SWEEPS`` stuck at 1, which ``race``
caught. The alias logic was therefore also tried by hand on three copies of the
patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change to the patched RTL
     - First mismatch in ``counters``
   * - The alias read left out of each counter's clock gate enable, so a
       clear takes effect only in a cycle with an event
     - ``CNT_POISON`` reads ``0x143`` where 0 is due after the peak workload,
       because the last read-and-clear met no poison write
   * - The clear applied after the add, so the events of the clear's cycle
       are lost
     - ``CNT_POISON`` reads 0 where 2 is due after the peak workload, because
       two read-and-clears met a poison write
   * - Alias writes clear their counter as reads do
     - ``CNT_CORR`` reads 0 where 6 is due after the writes to the aliases

Against release 1.0's RTL the patched bench, built by hand with Verilator,
fails every run on ``ID`` (``56430100`` where ``56430101`` is due), and
``counters`` fails with 188 mismatches. The 39 that it prints after the
``ID`` mismatch are read-and-clears ending with PSLVERR. On the patched RTL
the ``counters`` run passes with seeds 1 to 8, and the other eleven runs with
seeds 1 to 3.

Release 2.0 at 0.833 ns
-----------------------

This section describes release 1.1's testbench, which judged release 2.0.
Release 2.1 removed both causes (see the next section), and run
``tb_trace_2_0`` traced them in a signal trace.

Release 2.0 was judged by release 1.1's testbench unchanged, which sign-off runs
at ``+period_ns=0.833`` from the grade's design file. Eleven of the twelve runs
pass on the RTL and on both netlists, and ``counters`` fails one check, the
same on all three:

.. code-block:: text

   [25864] MISMATCH STATUS reads 00000800 after the read-and-clears, walk expected to run
   [25967] walk done with 10 synthesized responses queued

The held-port phase fails a socket with poison credits held and expects the
walk to be running at the second of its three APB accesses. An APB access
takes a fixed number of 10 ns cycles, which are 1.2 times as many core cycles
at 0.833 ns, while the walk's length in core cycles does not change. At
1.0 GHz the testbench reported the walk done 429 cycles after the phase
began, and both STATUS reads saw it running. At 0.833 ns the accesses end
later in core cycles, and the walk most likely ends before the second STATUS
read. This was read from the two runs'
logs and not traced in a waveform. Every counter value in the run matches the
model.

The full sweep counts 2,051 cycles for 2,048 entries. The testbench toggles
``clk_core`` every half period, rounded to its 1 ps precision, so the clock
runs at 0.834 ns. Its cycle count divides the time by 0.833 ns and so gains
one count in 833, about 2.5 over the sweep. The design's own ``SWEEP_CYCLES``
register reads 2,012 after the sweep, as it does at 1.0 GHz. The clean sweep
counts 256.

The testbench is locked for the grade, so both items stay open in
``signoff/pending`` and neither is worked round in it. Coverage and mutants
need every run to pass without a mutant, so they can't be taken at 0.833 ns
either. The grade's RTL is release 1.1's, whose figures at 1.0 GHz stand for
them.

Release 2.1: one testbench at any core period
---------------------------------------------

Release 2.1 changes no RTL. It makes the testbench exact at any core period
from 0.833 to 1.0 ns, so that one testbench judges releases 1.0 and 1.1 at
1.0 ns and the grade at 0.833 ns. The time base, the crossing rules and the
walk check are in ``tb/`` and so serve all three. The read-and-clear checks and
the held-port phase are in release 1.1's patch, which is rebased on the new
``tb/``. The causes that the changes remove were traced first (run
``tb_trace_2_0``).

Time base
~~~~~~~~~

The testbench runs with a 1 fs time step (``timescale 1ns / 1fs``, and the
design file's bench time scale). ``clk_core`` toggles every ``+period_ns``
over two, which the step resolves exactly at every period given to 1 fs. A
cycle is a count of ``clk_core`` rising edges: the clock process counts an
edge before it raises the clock, and ``now_cycle()`` returns that count less
one, so every figure in cycles (the sweep lengths, the workload window, the
model's due cycles) counts edges and not time over the period. The workload
window's start and end in ns are those of its first and last edges, so at
0.833 ns its 923 cycles span 768.859 ns.

``clk_apb`` is offset by 370.25 ps (``+apb_phase_ns`` changes it) and toggles
every 5 ns from there, so its first edge comes at 5.37025 ns. With the 1 fs
step its edges then never meet a ``clk_core`` edge at 0.833, 0.9 or 1.0 ns,
because the half periods' common step (500 fs at 0.833 ns, 50 ps at 0.9 ns
and 500 ps at 1.0 ns) does not divide the offset. Every run checks this at
each edge of either clock and fails on a coincidence. ``make
bench-phase-case`` runs ``sweep_clean`` with the offset at 0.5 ns
(tests/cases/bench/apb_phase_coincide.args) and must see that failure. Release
2.2 adds a second case (see Release 2.2).

Crossing rules
~~~~~~~~~~~~~~

The APB master notes, for each access, the rising edge that starts its
access phase and the core edge that carries it out, from the rule in
BOLIDE-VCU interface, section "APB accesses and the core clock". Every check
below that needs the carry-out edge takes it from there.

Around a core reset the outcome of each access made by
``access_after_core_reset`` and of the three accesses in flight at short core
resets is judged by the window in the same section. An access outside the
window must be refused or carried out as the table says, and a refused access
is retried. The run ``core_reset`` also reads ``ID`` once at each of 1 to 13
APB cycles after ``rst_core_n`` rises, after a reset of 5 and of 40 core
cycles. At all three periods the reads were refused up to 3.9 cycles after
the rise and carried out from 4.9 on after the short reset, and refused up to
1.9 and carried out from 2.9 on after the long one (``RRRRCCCCCCCCC`` and
``RRCCCCCCCCCCC``), inside the window in every case. After a core reset the
counters are zero and nothing counts before the initialization ends, so a
refused read-and-clear in the first cycle after the reset has no events that
the next read could show. Release 2.2 replaced this window with a narrower one
and these reads with reads after resets of 21 lengths (see Release 2.2).

STATUS.walk_busy and each walk's last read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench notes the edge that sets ``STATUS.walk_busy`` for every walk start
that the ports show: a failure message that gains the mask, from its credit
pulse, or a ``FAIL_SET`` write that gains it, from its carry-out edge. At the
end of every ``wait_walk_done`` it reads ``SWEEP_CYCLES`` and judges every
``STATUS`` read made since the walk began against the rule in BOLIDE-VCU
interface, section "Walks": the bit must be set up to and including the fourth
edge after the last walk read and clear after it. Where several starts fall in
one wait, the reads after the last start must agree with one start's measure,
since ``SWEEP_CYCLES`` then belongs to the last start that found no walk
running. A walk deferred by BIST is not timed. In every run this judges about
120 walks and 450 to 500 ``STATUS`` reads. Since release 2.2 the model names
that start by the rule instead (see Release 2.2).

Read-and-clears one by one
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every read-and-clear made in traffic is judged on its own once traffic has
settled. The bench keeps each counted event with the first and the last edge
at which its counter can add it, and whether the event is certain. A read
carried out at edge C returns the events added at edges up to C - 1, so the
values read since the phase began, less the counter's value then, must lie
between the certain events with a last edge before C and all events with a
first edge before C.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - Edges of an event, from the ports
   * - ``CNT_POISON``
     - Exactly the edge that shows ``poison_valid``
   * - ``CNT_RSP_DROPPED``
     - Exactly the edge of the response's credit pulse. Certain when the model
       expected a drop when the response arrived, possible when it expected a
       forward, which a race with the walk can turn into a drop
   * - ``CNT_SWEEPS``
     - Exactly the edge after ``STATUS.walk_busy`` falls, for every judged walk
   * - ``CNT_SYNTH``
     - Two edges before the edge that shows the response at ``hp_rsp_valid``,
       exactly when ``hp_rsp_valid`` was low at the edge before, and otherwise
       from the start of the phase. A response still queued counts by the end
       of its walk
   * - ``CNT_CORR``, ``CNT_UNCORR``
     - From the start of the phase to the edge after the last walk ends, since
       no port shows a walk read

At 1.0 ns on release 1.1's RTL the run ``counters`` judges 153 reads this way,
139 of them exactly. At 0.833 ns on the grade's RTL it judges 131, 119
exactly. The rest are reads of ``CNT_SYNTH`` while responses queue and of
``CNT_CORR`` and ``CNT_UNCORR``, which the bounds judge less tightly.

Held-port phase
~~~~~~~~~~~~~~~

Release 1.1's phase held the response port and the poison credits and
expected the walk to outlast three APB accesses, which held at 1.0 ns only.
Its 32 hits now sit at indices 216 to 247 of bank 3. Between that lane's
compare and the poison port at most 26 hits can wait: five in the lane's hit
FIFO, one in its pair's gather register, 16 in the poison queue and four that
leave on the credits granted after reset. The lane therefore stops near index
242 with entries left to examine, and the walk runs until the credits return,
whatever the clocks' ratio. The bench waits for the four credited writes and
40 more cycles, reads ``STATUS`` twice with the two read-and-clears between
them, and only then returns the credits. The walk check above then judges both
reads against the walk's last read.

Waits, windows and bounds
~~~~~~~~~~~~~~~~~~~~~~~~~

Every wait, window, time-out and bound of ``tb/`` and of release 1.1's patch
was searched for a dependence on elapsed time or on the clocks' ratio. Counts
are call sites in the patched bench.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Wait or bound
     - Unit
     - State
   * - ``clk_core`` half period
     - ``+period_ns``, 1 fs step
     - Exact at every period (was rounded to 1 ps)
   * - Cycle count, due cycles of the partner models, workload window
     - ``clk_core`` edges
     - Independent of the period (the count was time over the period)
   * - ``clk_apb`` phase and half period
     - ns
     - Fixed, with the coincidence check
   * - Watchdog, 200 µs (2 ms with ``+window_table``)
     - ns
     - Time. The longest run, ``counters``, ends at 112 µs at 1.0 ns and
       98 µs at 0.833 ns
   * - ``wait_hp_empty``, ``wait_link_empty``, ``wait_poison``,
       ``wait_pairs``, ``wait_ready`` (122 calls), ``core_cycles`` (96),
       ``fail_now`` and the other ``n < 100`` to ``n < 2000`` loops
     - ``clk_core`` cycles
     - Independent
   * - ``wait_walk_done`` limit (47 calls, 100 to 400 reads)
     - ``STATUS`` reads
     - Depends on the ratio. One read takes about 70 ns, so 100 reads cover
       8,400 cycles at 0.833 ns against a longest walk of about 2,020. Each
       walk's end is now judged by its edges
   * - ``STATUS`` expected running soon after a walk starts (``sweep_clean``,
       ``second_failure``, held ports)
     - APB accesses
     - Depended on the ratio. Now judged by the walk check at its carry-out
       edge, and the held-port reads are tied to the stopped lane
   * - APB master answer limit, 64 cycles
     - APB cycles
     - Depends on the ratio, with margin: an answer takes about 6 APB cycles
   * - Refused access within 8 APB cycles in a core reset
     - APB cycles
     - The refusal comes from the APB side's reset flag, so it holds at every
       period up to 1.0 ns
   * - Refusal after a core reset, and accesses in flight at short resets
     - APB cycles, and the core period's share t
     - Was 4 APB periods from the setup phase. Now the stated window, whose
       bounds move with the core period as the crossing does (release 2.2)
   * - Short core resets placed in ns (``#2.0``, ``#6.0``, ``#7.0``,
       ``#20.0``, and in the patch a 0.1 ns poll for ``apb_penable`` then
       ``#2.0``)
     - ns
     - Time. Each access starts 0.7 APB cycles before to 0.3 after the fall,
       where the window requires a refusal at every period, and the outcome
       is judged by the window (the patch's since release 2.2)
   * - Reads around core resets (release 2.2): the fall at the first
       ``clk_core`` falling edge 1.3, 3.8, 6.3 or 8.8 ns after an APB edge,
       the rise at the first falling edge 2.7 to 80 ns later, 10 APB cycles
       between reads
     - ns and APB cycles
     - Time. The window is stated for any placement, and each outcome is
       judged by it. The 10 cycles let the acknowledgement of the reset flag
       end before the next fall
   * - Core reset pulses of ``core_reset_pulse``
     - ``clk_core`` cycles, released after a ``clk_apb`` rising edge
     - Independent
   * - BIST polls: ``core_cycles(100)`` between reads, 2,000 reads at most
     - Mixed
     - Margin of more than ten at every period
   * - Read-and-clears in turn (``start_reader``)
     - APB accesses
     - The number of reads depends on the ratio (47 at 1.0 ns, 40 at
       0.833 ns in the peak workload). No bound; each read is judged
   * - Read-and-clears cut by an APB reset 1 to 6 APB cycles in
     - APB cycles
     - Whether the core had carried the read out depends on the ratio. Both
       outcomes are judged
   * - Walk starts at ``1 + 7 s`` cycles against the reads
     - ``clk_core`` cycles
     - The offset against the reads varies with the ratio. Each read is judged
       exactly
   * - A walk start within 261 edges of the one before extends the walk
       (release 2.2)
     - ``clk_core`` edges
     - Independent

Changed checks
~~~~~~~~~~~~~~

No check of release 1.1's testbench was removed. One was widened in release
2.2, for core resets shorter than 0.5 + 4t APB cycles (0.9 at 1.0 ns), and
none other was loosened.
The table lists every check that changed, in release 2.1 unless it names
release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check in release 1.1
     - Now
     - Reason
   * - Cycles counted as time over the period
     - Cycles counted as ``clk_core`` edges
     - Exact at every period
   * - Refusal after a core reset allowed while the setup phase is within
       four APB periods of the rise
     - Refused, carried out or either, by the stated window, with the
       outcome of accesses in flight at short resets judged too
     - The window is stated and wider checks follow from it
   * - The same
     - Release 2.2: the window derived from the synchronizers and measured,
       judged after resets of 21 lengths. After a reset longer than
       0.5 + 4t APB cycles (0.9 at 1.0 ns) the last refusal allowed starts
       less than 4.5 cycles after the rise (2 + 4t after a reset longer than
       about three cycles), narrower than release 1.1. After a shorter reset
       of L cycles it is allowed until 5 + 4t cycles after the fall, that is
       5 + 4t - L after the rise, which is **widened** against release 1.1's
       4.5 from the access phase
     - After a reset shorter than the reset flag's round trip, the
       acknowledgement from the APB side, timed from the fall, ends the
       refusals, not the rise. Refusals were measured up to 5.04 cycles after
       the rise (a reset of 0.27 cycles at 1.0 ns), and the design must
       refuse up to 5 + 3t after the fall
   * - Accesses in flight at a core reset: PSLVERR within 8 APB cycles, or
       either outcome for the read at the 6 ns reset
     - Release 2.2: the same, and each access starting 0.7 cycles before the
       fall must be refused, by the window. Release 1.1's patch also judges
       its read-and-clear in flight at a core reset this way
     - The window requires the refusal at every period
   * - ``wait_walk_done`` required the walk to end within its read limit
     - The same, and every ``STATUS`` read of the walk is judged against
       the walk's last read
     - Catches a walk bit that falls early or late
   * - The same
     - Release 2.2: the start that ``SWEEP_CYCLES`` belongs to is named by
       the rule of the interface guide, not chosen by the reads, and the
       reads between starts are judged too
     - Catches a walk bit that falls on another start's measure
       (``hand_walk_falls_on_first_start``)
   * - No check of the clock phase
     - Every ``clk_apb`` and ``clk_core`` edge is compared with the other
       clock's last edge; release 2.2 drops a test that skipped edges at
       time zero and adds a case with a coincidence at the first APB edge
       alone
     - A coincidence at any edge fails the run
   * - Held ports: walk expected running at two ``STATUS`` reads three APB
       accesses apart, six hits spread over six banks
     - Both reads kept, after the lane has stopped, with 32 hits in one bank
     - Ties the reads to the design's state, not to the ratio
   * - Held ports: ``CNT_POISON`` read and cleared while the walk ran, with
       two writes held
     - Read and cleared while the lane is stopped, with 26 hits held; the
       credits return before the walk can end
     - The walk cannot end while credits are held
   * - Read-and-clears in traffic judged only by their sum
     - Each judged at its carry-out edge, and the sum still checked
     - Catches an event counted in the wrong interval (R6-2)

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Result
     - Run
   * - Twelve runs (eleven for release 1.0)
     - Pass on release 1.0's and 1.1's RTL at 1.0 ns and on the grade's at
       0.833, 0.9 and 1.0 ns. The workload figures and the sweeps (256 and
       2,048 cycles) are the same at every period
     - ``tb_2_1``
   * - Mutants, release 1.1's RTL at 1.0 ns
     - Release 1.1's testbench 29 of 30 and 20 of 20, the new one 29 of 30
       and 20 of 20, the same 50 mutants and the same survivor
     - ``tb_2_1_baseline``, ``tb_2_1_mutants``
   * - Mutants, the grade's RTL at 0.833 ns
     - 29 of 30 and 20 of 20, the same survivor
     - ``tb_2_1_mutants``
   * - Coverage
     - Both testbenches and both RTLs: 897 of 897 lines and 363 of 364
       branches, the same bin left (saturation of ``SWEEP_CYCLES``)
     - ``tb_2_1_baseline``, ``tb_2_1_mutants``
   * - Hand changes
     - Each of the four fails the new testbench at 1.0 and 0.833 ns. The
       counting change passes release 1.1's testbench
     - ``tb_2_1_hand``

The hand changes are in ``tests/cases/bench/`` and ``make bench-hand-changes``
tries them on copies of release 1.1's sources.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Hand change
     - New testbench
     - Release 1.1's, at 1.0 ns
   * - ``CNT_POISON`` counts each write one edge late, so an event met by a
       read-and-clear moves into the next interval
     - ``counters`` fails: ``CNT_POISON_RC`` reads 199 at edge 4128, 200
       due
     - Passes all twelve runs
   * - A lane reports no sweep while stopped with entries left, so the walk
       bit clears early
     - ``counters`` fails on the first held-port ``STATUS`` read (and
       ``second_failure`` on a poison write at 1.0 ns)
     - ``second_failure`` and ``counters`` fail
   * - The walk bit clears 50 cycles before a clean walk's last read
     - Ten runs fail at 1.0 ns and nine at 0.833 ns, all but
       ``second_failure`` on the walk check
     - ``second_failure`` and ``counters`` fail
   * - The core refuses every access for 127 cycles after its reset, so
       refusals reach past the window
     - ``core_reset`` fails on the window check: refused 11.3 APB cycles
       after the rise (1.0 ns), 7.9 (0.833 ns)
     - ``core_reset`` and ``counters`` fail (PSLVERR 44.4 ns after the
       reset)

``make bench-sim`` also passes release 1.0's eleven runs at 1.0 ns in the
four-state simulator, and the grade's twelve at 0.833 ns with the grade's
sources (``RTL_FILES``, ``TB_FILES``, ``TB_RUNS`` and ``TB_PERIOD`` set from
its design file; run ``tb_2_1``). Not run: seeds other than 1. The bounds on ``CNT_SYNTH``, ``CNT_CORR``
and ``CNT_UNCORR`` are loose where no port shows the counting edge, so an
interval fault in those three counters alone could pass.

Release 2.2: checks tightened after the review of release 2.1
-------------------------------------------------------------

Release 2.2 changes three checks of ``tb/``, which every release shares, and
judges one more access in release 1.1's patch. No RTL changes. The runs are in
run record ``tb_2_2``.

Clock coincidence at the first edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``tb_2_1`` took the coincidence check to miss the first edges, because the
case with the offset at 0.5 ns reported its first coincidence at 5.5 ns. The
trace shows that no edge was missed. The APB clock process waits a half period
before each toggle, so ``clk_apb`` has no edge before the offset plus 5 ns, and
its first edge (5.5 ns in that case) is the first coincidence, which the check
reported. A small simulation of the two clock processes in the four-state
simulator gave no edge of either clock at time zero. Each clock compares its
edge with the other clock's last edge, which is negative until that clock's
first edge. The check also skipped any edge at time zero, a test that never
acted, and release 2.2 drops it, so an edge at any time is compared.

The second case, ``tests/cases/bench/apb_phase_first_edge.args``, runs
``sweep_clean`` at a core period of 0.8333 ns with the offset at 0.41645 ns.
The first APB edge, at 5.41645 ns, meets the 13th ``clk_core`` edge, and the
next coincidence would come 41,665 ns later, after the run has ended, so the
first APB edge is the only one. ``make bench-phase-case`` runs both cases and
requires each to fail with the coincidence message.

Walk start named by the rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's check chose, among several walk starts in one wait, the start
whose predicted fall agreed with the ``STATUS`` reads. The model now names the
start that ``SWEEP_CYCLES`` belongs to by the rule in BOLIDE-VCU interface,
section "Walks", which release 2.2 states there: the last start that found the
bit clear. A start within 261 edges of the one before always extends the walk.
A later start may have found the walk ended, which the ports do not show when
the walk had hits or traffic. The measure then decides, because the walk that
it belongs to reads for at least 256 cycles past its last start, so a start for
which ``SWEEP_CYCLES`` is too short cannot have begun it. The last start that
remains is named. If more than one remains, the reads are judged only where
those starts give the same bit, and the log says so. If none remains, the run
fails.

Each ``STATUS`` read after the first start is judged against the named start
alone: set after it up to its fall and clear after that, clear at the named
start's own edge when it began a new walk, and set within 261 edges after an
earlier start. Release 2.1 judged no read before the last start.

In the runs of seed 1 every start was named and no read was left unjudged:
109 walks, 62 of them with several starts, and 453 reads in release 1.0's
eleven runs at 1.0 ns, and 123 walks and 445 to 498 reads in the grade's twelve
at 0.833 to 1.0 ns. The hand change ``hand_walk_falls_on_first_start`` keeps
the walk bit set after an extension for as many edges as the last start came
after the first, so the bit falls ``SWEEP_CYCLES`` + 5 edges after the last
start, while the measure belongs to the first. Release 2.1's testbench passes it
in all twelve runs at 1.0 and 0.833 ns, because the last start's fall agrees
with the reads. The new one fails it in ``workload``, ``alloc_mask``,
``second_failure`` and ``counters`` at both periods, and in ``ecc`` at 1.0 ns,
each on a ``STATUS`` read that sees the bit set after the first start's fall.

Reset window from a measurement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``+window_table``, the run ``core_reset`` measures the window instead of
running its phases. Each read of ``ID`` starts its access phase at one APB
cycle from two before the fall of ``rst_core_n`` to about eight after its
rise. The resets have 21 lengths: 0.5 to 8 APB cycles in steps of half a cycle,
and 2.7, 12.3, 27.1, 43.7 and 66.2 ns off that grid. ``rst_core_n`` falls at
the first ``clk_core`` falling edge 1.3, 3.8, 6.3 or 8.8 ns after an APB rising
edge, each length at all four, and rises at the first falling edge after the
length, so a length is a whole number of core cycles. Each reset falls at least
ten APB cycles after the previous read ended. The run prints the outcome of
every read, and for each length the latest read carried out before the fall,
the earliest refused, the latest refused counted from the rise and from the
fall, and the earliest carried out after the window. Every read is also judged
by the window::

   build/tb/obj/vbench +test=core_reset +window_table +period_ns=0.833

The table gives the transitions over all lengths and fall phases, in APB
cycles, with t the core period in APB cycles. Resets of up to 2.8 cycles ended
their refusals by the fall, and those from 3.4 cycles by the rise.

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 14 26

   * - Transition
     - 0.833 ns
     - 0.9 ns
     - 1.0 ns
     - Either window stated
   * - Before the fall: last carried out, first refused
     - -1.14, -0.96
     - -1.14, -1.13
     - -1.16, -0.96
     - From 1 + 2t to 1 + t before the fall
   * - After the rise of a long reset: last refused, first carried out
     - 2.28, 2.41
     - 2.31, 2.33
     - 2.34, 2.44
     - From 2 + 3t to 2 + 4t after the rise
   * - After the fall of a short reset: last refused, first carried out
     - 5.29, 5.30
     - 5.31, 5.32
     - 5.34, 5.54
     - From 5 + 3t to 5 + 4t after the fall
   * - Latest refusal after the rise
     - 4.96
     - 5.03
     - 5.04
     - 5 + 4t - L after a reset of L cycles

Every outcome at the three periods lies in the window that BOLIDE-VCU
interface, section "APB accesses and the core clock", now states from the
synchronizers, and each transition lies inside its either window. The window
replaced release 2.1's, which allowed a refusal until 11 APB cycles after the
fall and 5 after the rise.

Without ``+window_table`` the run ``core_reset`` reads once per APB cycle from
two cycles before the fall to one after it and from one cycle before the rise
to about five after it, after each of the 21 lengths, with the fall at one of
the four places in turn (222 reads). These replace release 2.1's 26 reads after
resets of 5 and 40 core cycles. The accesses after each core reset, the three
accesses in flight at short resets and, in release 1.1's patch, the
read-and-clear in flight when the core enters reset are judged by the same
window.

Results of release 2.2
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Result
     - Run
   * - Twelve runs (eleven for release 1.0)
     - Pass on release 1.0's and 1.1's RTL at 1.0 ns and on the grade's at
       0.833, 0.9 and 1.0 ns. ``core_reset`` ends at 69 µs of simulated
       time, 31 µs before
     - ``tb_2_2``
   * - Reset window table
     - 1,284 reads at each of 0.833, 0.9 and 1.0 ns, all in the window
     - ``tb_2_2_window``
   * - Phase cases
     - Both fail on the coincidence, at 5.5 ns and at 5.41645 ns, the
       second as the run's only mismatch
     - ``tb_2_2_hand``
   * - Hand changes
     - All five fail the new testbench at 1.0 and 0.833 ns
     - ``tb_2_2_hand``
   * - Mutants and coverage, release 1.1's RTL at 1.0 ns
     - 29 of 30 and 20 of 20, the same survivor (22) as release 2.1's
       testbench; 897 of 897 lines and 363 of 364 branches, the same bin
       left
     - ``tb_2_2_mutants``

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Hand change
     - New testbench
     - Release 2.1's, at 1.0 and 0.833 ns
   * - After an extension the walk bit stays set as many edges as the last
       start came after the first (``hand_walk_falls_on_first_start``)
     - Five runs fail at 1.0 ns and four at 0.833 ns, on the walk check.
       ``workload``: ``STATUS.walk`` reads 1 at edge 3578, 0 due after the
       fall at 3551 of the walk set at 2451
     - Passes all twelve runs
   * - The core refuses every access for 127 cycles after its reset
     - ``core_reset`` and ``counters`` fail on the window check: refused 4.94
       APB cycles after the rise (1.0 ns) and 4.95 (0.833 ns)
     - Not run again
   * - The walk bit clears 50 cycles before a clean walk's last read, and a
       lane reports no sweep while stopped with entries left
     - Caught as before, and now also where ``SWEEP_CYCLES`` reads less than
       256, which no start can have (for example ``race``: 128)
     - Not run again

Not run: seeds other than 1, the four-state simulator, the netlists, and core
resets that fall while the previous acknowledgement is still seen, for which
the interface guide gives no window. A walk of several starts whose measure
fits more than one of them would be judged only where they agree; none
occurred.

Release 2.2: first-error logging
--------------------------------

Release 2.2 changes the 1.2 GHz grade's register file so that ``ERR_LOG``
holds the first uncorrectable word since the log was armed, adds
``ERR_STATUS[4]`` (dir_uncorr_over) and reads ``32'h5643_0202`` from ``ID``
(BOLIDE-VCU interface, sections "Registers" and "Error log"). Its testbench is
the grade's (``tb/`` with release 1.1's patch) with ``grade_eco/tb.patch``
applied. ``make grade-eco-src`` applies it, after the RTL patch, to the copy
in ``build/grade_eco/src``. The error log cases run at the start of the run
``ecc``, ahead of its injection cases, since sign-off allows a design at most
twelve runs. A core reset and clean rewrites of the words that they placed
separate the two parts. The grade's own copy in
``build/grade/src`` does not get them and still judges release 2.0.

Model
~~~~~

The model takes the uncorrectable words of a walk one cycle per index, and in
each cycle the lowest bank's word is the one that the log can take. Each cycle
follows the table of the interface guide. The log takes the word while valid
is clear, and dir_uncorr_over is set by every word that the log does not take,
including the other words of a cycle from which it takes one. Every word is
counted in ``CNT_UNCORR`` and sets dir_uncorr. The model also keeps the lowest
bank's word of the last cycle that found one, which the bank and index fields
show after an arming write with no word in its cycle. A core reset clears all
of it.

A write to ``ERR_STATUS`` takes effect at the edge that carries it out. A one
in bit 1 clears dir_uncorr and arms the log, and a one in bit 4 clears
dir_uncorr_over. A word that takes effect at the same edge is applied in the
same cycle, so it is logged after the arming and its overflow wins over the
clear.

Outside the error log cases the words are applied when the walk starts.
This is exact at the quiet points at which those runs read the registers. The
order by index assumes that the lanes run in step. In the ``ecc`` and
``counters`` runs every later word's index plus the hits ahead of it in its
lane exceeds the first word's, so the order holds with the write-backs too. In
the error log cases the words wait until the ``FAIL_SET`` write that starts the walk
has been carried out, at edge E, and the word at index k then takes effect at
edge E + 8 + k. Each read of ``ERR_LOG``, ``ERR_STATUS``, ``CNT_UNCORR`` and
``CNT_UNCORR_RC`` in that run is judged at the edge that carried it out, with
every word of an earlier edge applied, and must match in all 32 bits.

Aimed accesses
~~~~~~~~~~~~~~

An access submitted to the APB master at a ``clk_apb`` rising edge has its
setup phase from the next falling edge, and its request leaves at the second
rising edge after the submission. By the rule in BOLIDE-VCU interface, section
"APB accesses and the core clock", the core carries it out four core edges
later. The bench computes that edge from the two clocks' times in
femtoseconds. Two accesses submitted n APB cycles apart are then carried out
D = floor(n × 10 ns / period) core edges apart, or one edge more at the phases
where the fraction of the ratio carries over.

Every walk of the run starts on an idle block (``STATUS`` is read first) with
no home pipeline writes. Its lines belong to socket 7 and socket 0 fails
through ``FAIL_SET``, so the walk has no hits. The bench places the words, waits for a
``clk_apb`` rising edge at which every planned access of the walk lands D
edges after the ``FAIL_SET``, and submits the ``FAIL_SET`` there and each
aimed access 10 or 17 APB cycles later. A word that an access meets at its own
edge lies at index D - 8, one that the access precedes by an edge at D - 7,
and one that it follows by an edge at D - 9. D is 120 and 204 at 0.833 ns,
and 100 and 170 at 1.0 ns. After the walk the bench checks that the
``FAIL_SET`` and every aimed access were carried out at the planned edges, and
fails the run as not aimed if one was not. The log gives the edge of the
``FAIL_SET``, of each word and of each aimed access.

The error log cases
~~~~~~~~~~~~~~~~~~~

The cases place their words with ``INJECT`` (two flipped bits) on lines of
socket 7, and before it places new words it rewrites the earlier ones as clean
invalid lines. ``ERR_LOG``, ``ERR_STATUS`` and ``CNT_UNCORR`` are read after
every walk and every write at a quiet point, and every walk is judged by the
walk check.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Check
   * - After reset
     - ``ID`` reads ``32'h5643_0202``, and the error registers read zero
   * - First word and a later one
     - Words in bank 3 at index D - 8 (D of 10 APB cycles) and in bank 1 at
       index D - 9 (D of 17). ``ERR_STATUS`` read at the first word's edge
       reads zero, and
       ``CNT_UNCORR`` read an edge after the second word reads 2. The log
       then holds the first word, with dir_uncorr and dir_uncorr_over set
   * - Arming with no word
     - A write of ``32'h2`` clears valid and dir_uncorr, and the fields show
       the later word. A write of ``32'h10`` then clears dir_uncorr_over
   * - Arming write against a word
     - Three walks, each with an earlier word that fills the log (banks 7, 6
       and 5), and a write of ``32'h2`` one edge before, at and one edge after
       the edge of a single word (banks 4, 2 and 0). Before and at its edge
       the word is logged and dir_uncorr_over stays clear. After it, the word
       sets dir_uncorr_over and is not logged, and the write then clears valid
       with the fields at that word. A write of ``32'h12`` follows each walk
   * - Arming write at the edge of two words
     - With the log full, words in banks 5 and 7 at the write's edge. The
       bank 5 word is logged and dir_uncorr_over is set
   * - Three words, log armed
     - Banks 2, 4 and 7 at one index. The bank 2 word is logged and
       dir_uncorr_over is set. A read-and-clear of ``CNT_UNCORR`` at their
       edge returns the count before them, and ``CNT_UNCORR`` then reads 3
   * - Three words, log full
     - Banks 0, 3 and 6, with dir_uncorr_over cleared before the walk. The log
       keeps its word and dir_uncorr_over is set. ``CNT_UNCORR_RC`` then
       returns every word since the last read-and-clear
   * - Clear of dir_uncorr_over against an overflow
     - Three walks with the log full and one word each (banks 4, 5 and 6),
       and a write of ``32'h10`` one edge before, at and one edge after the
       word's edge. dir_uncorr_over reads set, set and clear after the walk
   * - Arming and clearing in one write
     - With the log full and dir_uncorr_over set by an earlier word of the
       walk, a write of ``32'h12`` at the edge of one word. The word is logged
       and dir_uncorr_over reads clear
   * - Core reset with the log full
     - The same words again set dir_uncorr_over. A core reset of 20 cycles
       then clears the log and its fields, dir_uncorr, dir_uncorr_over and
       ``CNT_UNCORR``, and every register is checked
   * - Log armed by the reset
     - Words in banks 1 and 6 at index 50 and in bank 0 at index 90. The bank
       1 word is logged, dir_uncorr_over is set, and ``CNT_UNCORR_RC``
       returns 3, after which ``CNT_UNCORR`` reads zero

Changed checks
~~~~~~~~~~~~~~

No check of the grade's testbench was removed or loosened. The patch changes
these checks, in every run that reaches them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check in release 2.1
     - In release 2.2
     - Reason
   * - ``ID`` is ``32'h5643_0101``
     - ``ID`` is ``32'h5643_0202``
     - The new revision
   * - ``ERR_LOG`` holds the last word of the walks, taken word by word in
       walk order, so of two words at one index the higher bank's
     - The first word since the log was armed, the lowest bank's of its
       cycle, with the fields after an arming write as stated
     - Release 2.2's rule. The old reading of two words in one cycle was
       never exercised and disagreed with the lowest-bank rule
   * - ``ERR_STATUS`` bits 3 to 0 judged, bit 4 unchecked
     - Bit 4 (dir_uncorr_over) judged as well
     - The new bit
   * - An ``ERR_STATUS`` write clears its ones in bits 3 to 0 once the access
       has ended
     - It takes effect at its carry-out edge, arms the log (bit 1) and
       clears dir_uncorr_over (bit 4), with the words of that edge in the
       same cycle
     - Release 2.2's rules for arming and for a word in the cycle of a clear

Results of release 2.2
~~~~~~~~~~~~~~~~~~~~~~

These runs were made with ``make bench-design`` on ``build/grade_eco/src``
and with ``make grade-eco-hand-changes``, from this patch and the RTL patch,
while the error log cases were still a thirteenth run ``error_log``. Sign-off
then refused thirteen runs (``fail bench/runs: 13 runs (at most 12)``, run
``release_2_2_full1``), and the cases moved to the start of ``ecc``. With
release 2.2's testbench as committed, the twelve runs pass at 0.833 ns on
release 2.2's RTL, ``ecc`` included, and the four hand changes were tried
again (run ``release_2_2``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Thirteen runs on release 2.2's RTL
     - Pass at 0.833 ns and at 1.0 ns, and with the same binary at 0.9 ns.
       ``error_log`` also passes at 0.833, 0.95 and 1.0 ns with the APB clock
       started at 0.1234, 0.7771, 2.5013 and 4.0007 ns, and every aimed access
       lands at its edge
   * - The grade's twelve runs on release 2.0's RTL
     - Pass at 0.833 ns. The grade's copy does not get the patch
   * - Release 2.1's testbench on release 2.2's RTL
     - All twelve runs fail on ``ID``, and ``ecc`` and ``counters`` also on
       ``ERR_LOG``, which holds the first word where release 2.0 held the last
   * - Hand changes
     - Each of the four fails the new testbench at 0.833 ns

``make grade-eco-hand-changes`` tries the hand changes in
``tests/cases/bench/release_2_2/`` on copies of ``build/grade_eco/src`` at
0.833 ns. Release 2.1's testbench, built from ``build/grade/src`` with each
changed RTL, was run at the same period.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Hand change
     - New testbench
     - Release 2.1's testbench
   * - The log keeps the last word (release 2.0's behaviour)
     - ``ecc``, ``counters`` and ``error_log`` fail. ``error_log`` has 9
       mismatches, the first ``ERR_LOG`` reading ``8000c301`` after two
       words, ``80007003`` due
     - All twelve runs fail, on ``ID`` alone
   * - dir_uncorr_over is not set by the other words of a cycle that logs
       one
     - ``error_log`` fails twice: ``ERR_STATUS`` reads ``00000002`` after
       arming at the edge of two words and after three words with the log
       armed, ``00000012`` due
     - As release 2.2's RTL
   * - The arming write wins over a word in its cycle, which is neither
       logged nor flagged
     - ``error_log`` fails 5 times, the first ``ERR_LOG`` reading
       ``00007003`` after arming at the edge of a word, ``80007003`` due
     - As release 2.2's RTL
   * - The clear of dir_uncorr_over wins over an overflow in its cycle
     - ``error_log`` fails once: ``ERR_STATUS`` reads ``00000002`` after the
       clear at the edge of an overflow, ``00000012`` due
     - As release 2.2's RTL

The aimed cases rest on the crossing rule for simulation without delays. With
delays the rule allows one core edge either way, so a run with timing can
miss the aimed edge without the bench seeing it. The model's order of words
by index is exact only for walks whose lanes run in step, which is why every
walk of the error log cases starts on an idle block with no hits. Not run: the
four-state simulator, seeds other than 1, mutants, coverage and the bench on
a netlist.

Release 3.0: the compact derivative
-----------------------------------

Release 3.0 has release 2.2's RTL with the repairs of six faults (``compact/rtl.patch``) in a
new layout at 1.0 ns, and release 2.2's testbench with six tests of those repairs
(``compact/tb.patch``). The bench keeps twelve runs, the most that sign-off takes. Each new test runs after a core reset at the
end of a related run, and can also run alone with its own ``+test`` name.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Test
     - Run
     - What it checks
   * - ``alloc_slot``
     - ``backpressure``
     - Allocations pushed while ``hp_rsp_ready`` is low, each carrying a probe socket that fails
       later: a socket whose failure comes eight or more edges after the transfer must be answered
       by the walk, never by the allocation. Then 17 allocation answers fill the queue and the
       ``hp_rsp`` register, after which no request may be transferred. A late response of a failed
       socket reaches ``link_valid``, its socket is cleared, and the response must be dropped and
       counted once, never taken as the answer to the entry's new snoop
   * - ``bist_request``
     - ``bist``
     - One allocation transferred at each offset from five edges before the edge X that carries
       out a BIST start to one edge after it. Before X the start must be refused. At X and X + 1 it
       is carried out, ``hp_req_ready`` is low from X + 2, and the allocation is carried out after
       BIST and its sweep. Every pair is answered exactly once
   * - ``lanes``
     - ``ecc``
     - One line per bank and a ``FAIL_SET`` give one poison write per bank, bank fields of
       ``WALK_LANES`` or more set ``hp_bad``, ``CONFIG``, ``ERR_LOG`` of a word in the highest bank,
       and ``BIST_STATUS`` from a coupling fault set through the macro models' own fault hook
   * - ``poison_room``
     - ``backpressure``
     - With no poison credit granted, socket 0 fails, then 40 pairs of a directory write of a
       socket 0 line to bank 0 and an allocation pending on sockets 3 and 5 go in back to back
       until the poison path is full and the port stops. ``hp_req_ready`` must be low for 40
       edges from 150 edges after the last transfer, and for 100 edges after the failure or the
       clear. In the first case socket 3 fails 218 edges after the last transfer: every
       allocation transferred eight or more edges before the failure must be answered for socket
       3 by the walk, the rest by their allocation. In the second, sockets 0 and 3 fail first and
       socket 3 is cleared: allocations transferred before the clear must be answered for socket 3
       by their allocation, and those after it by socket 3's response. Credits are then granted,
       and every pair must be answered exactly once
   * - ``clear_live``
     - ``backpressure``
     - With ``hp_rsp_ready`` low, 24 allocations pending on live socket 2, which answers each eight
       cycles after its transfer, until responses wait in the intake buffer. A ``FAIL_CLR`` write
       of socket 2, which is not failed, must change nothing: every response is forwarded and
       ``CNT_RSP_DROPPED`` does not move
   * - ``lane_turn``
     - ``backpressure``
     - Socket 0 fails, ``hp_rsp_ready`` goes low, and 16 allocations of entries 0 to 15 (tracker
       lane 0), pending on socket 0 alone, fill the response queue with their answers. Socket 1
       then fails, and its walk needs response slots that are not open. Entry 56, in the same lane
       and pending on sockets 3 and 5, is transferred into the slot that is left, socket 3 fails
       about 100 edges later, and ``hp_rsp_ready`` rises about 300 edges after that. The
       allocation's bits must have been live within eight edges of its transfer: socket 3 must be
       answered by the walk (kind 2) and socket 5 by its response, and each of entries 0 to 15 by
       its allocation

The model follows the repaired rules in every run. A kind-3 answer of a socket whose failure came
eight or more edges after the allocation's transfer is a mismatch, and a response of a socket that
had failed when its snoop was transferred is not taken as that snoop's answer. The bench top takes
``WALK_LANES`` for the model only. ``make compact-bench-lanes`` builds the bench on a copy of the
top whose default is 6, then 10 (``scripts/bench/lane_rtl.sh``), and runs ``+test=lanes``.

On release 2.2's RTL the tests fail on the faults that they were written for:
``alloc_slot`` with entry 85's socket answered by its allocation 213 edges after its transfer,
``bist_request`` with a start carried out four and one edges after an allocation, and ``lanes``
with ``CONFIG`` reading ``32'h0800_0208`` at 6 and 10 lanes, duplicate and missing poison writes,
and wrong ``ERR_LOG`` and ``BIST_STATUS`` fields at 10. ``lanes`` passes there at 8 lanes, where
the fault does not show. ``make compact-faults-kept`` runs ``alloc_slot`` and ``bist_request`` at 8
lanes and ``lanes`` at 10 on the RTL of releases 1.0 to 2.2, and fails unless each test fails
there on its own fault's mismatch. ``poison_room`` fails there with entry 123, transferred at
edge 1191 behind a write that waits for poison room, answered for socket 3 by its allocation
after the failure at edge 1408, and in the second case left unanswered for socket 3 for ever.
``clear_live`` shows no mismatch of its own on their RTL, since its fault came with release 3.0's
count of responses buffered at a clear; on release 3.0's RTL before its mend it fails with 8
responses of socket 2 dropped and counted. ``lane_turn`` also shows no mismatch of its own on
their RTL: they reserve no response slot at a transfer, entry 56 is answered by the walk there,
and they do not claim the eight-edge bound while responses are held back. On release 3.0's RTL
before its mend it fails with entry 56, transferred at edge 935, answered for socket 3 by its
allocation after the failure at edge 1038. Each mend of these three faults, undone on a copy of
the repaired sources (``tests/cases/bench/release_3_0``), fails the bench:
``make compact-mends-undone``.

Weaknesses: a queue filled with forwarded responses is not visible at the ports, because the
repaired block leaves them waiting in the intake buffer, so ``alloc_slot`` fills it with allocation
answers and judges held forwarded responses by the eight-edge rule only. The eight-edge rule is
seen only where a socket fails between the eighth edge after a transfer and a late map write. For
a failure message the model takes the intake's shortest path (``link_valid`` + 3) as the mask
change. ``bist_request`` aims allocations only, with background 0, and judges the held case by its
outcome, not by the edge of its map write. ``lanes`` relies on the macro instance paths that the
fault hook matches, and the other runs ran at 8 lanes only. A partly held queue phase of
``alloc_slot`` also passes on release 2.2's RTL and stays as a regression check. ``poison_room``
holds one bank's home register with the poison credits withheld; a write held for other reasons,
or writes to several banks, are not aimed at, and ``clear_live`` clears one live socket at one
depth of the intake buffer. ``lane_turn`` holds one allocation in tracker lane 0 while the queue
holds allocation answers; an allocation held while the other lane's reads take each freed slot,
or in random traffic with responses held back, is not aimed at, and the bench has no check of
the time from a transfer to its map write other than the eight-edge rule at a failure.

Sign-off ran the twelve runs, with the six tests inside them, on release 3.0's RTL after its
third pass of repairs at 1.0 ns and on both netlists (24 runs), with coverage of 100% of lines
and 99.74% of branches, and caught 29 of 30 and 20 of 20 mutants; the survivor is the reset term
of the clock gate of hit FIFO entry 0 of lane 0 (run repair3_record; the clean run
release_3_0_repair3 built the same layout and passed). The rest of this paragraph is of the first
pass's sources: sign-off there caught 30 of 30 and 20 of 20
mutants (run repair_record; the clean run release_3_0_repair gave the same). The reset term of a hit
FIFO entry's clock gate, the survivor of every earlier release, was drawn again and set aside by
sign-off's own rule, and its redraw was caught. ``make compact-faults-kept`` found each test failing
on its own fault on the RTL of releases 1.0, 1.1, 2.0 and 2.2, and ``make compact-bench-lanes``
passed ``lanes`` at 6 and 10 lanes (run repair_record). The nine hand changes (the five in
``tests/cases/bench`` and release 2.2's four) ran on release 3.0's sources after its third pass of
repairs at 1.0 ns, and the bench failed each of them (run repair3_hand, with the failing runs of
each in its record): ``make bench-hand-changes HAND_SRC=build/compact/src HAND_PERIODS=1`` with
``HAND_CHANGES`` set to one patch at a time. No hand change was written for the repairs of faults
1 to 3; their tests were seen to fail on the unrepaired RTL instead.
