BOLIDE-VCU testbench
====================

The testbench ``bolide_vcu_tb`` drives the block ``bolide_vcu`` (instance
``dut``) from its ports alone and checks every response, poison write,
register and counter against a reference model written from BOLIDE-VCU
interface and the specification. It reaches into no part of the design. Each
run is chosen with ``+test=NAME`` and ends with ``BENCH PASS`` or with
``BENCH FAIL`` and the first mismatch.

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
       holds one, reset by ``link_rst_n``
   * - ``tb/vcu_hp_model.sv``
     - Home pipeline partner: request queue with valid before ready,
       ``hp_rsp_ready`` pattern, reset by ``hp_rst_n``
   * - ``tb/vcu_mc_model.sv``
     - Memory controller partner: grants a loop of poison credits from the
       first cycle after ``poison_rst_n`` rises and returns each after a set
       delay, reset by ``poison_rst_n``
   * - ``tb/vcu_apb_master.sv``
     - APB master with a job queue, which can also pulse ``rst_apb_n`` before
       or during an access
   * - ``tb/models/``
     - Behavioural macro models with access counts and a coupling fault
   * - ``tb/cells/``
     - Clock gate cell for RTL simulation only (sign-off brings its own)
   * - ``tb/tb.mk``
     - ``bench`` and ``bench-sim`` targets

``clk_core`` takes its period from ``+period_ns``. ``clk_apb`` runs at 10 ns
and starts 0.37 ns late, so its edges never meet the core's. Bench inputs
change on the falling edge of their clock and outputs are sampled on the
rising edge.

The reference model
-------------------

The model is a SystemVerilog class fed by the port monitor. It keeps the
failed mask as sent, the viral flags, all 2,048 directory entries (state,
owner, line address, injected error), the tracker entries as the home
pipeline allocated them, the counters and the error registers.

* When the mask gains a socket, the model predicts the whole walk at once:
  one poison write (source 0) for every valid line of that socket, none for a
  poisoned or uncorrectable line, and the counts of corrected and
  uncorrectable words. Every open (snoop, socket) pair of that socket becomes
  answerable by the walk.
* A directory write whose owner has failed is expected poisoned with source 1.
  A tracker allocation with a failed socket pending is expected to be answered
  at once by one response of kind allocation.
* A write or allocation within 16 cycles of a mask change, or before the
  change is seen on ``viral_failed``, may take either outcome. The model
  accepts either and still requires exactly one.
* A directory write over a line whose walk poison is still due makes that
  poison write optional, because the walk decides on the newer data.

Poison writes are matched by line address (each line the bench writes has its
own address) and responses by tracker entry, so the order between entries is
free. Forwarded responses must equal the link message bit for bit.
Synthesized responses must carry the entry's transaction ID, requester and
address, zeros elsewhere, and only sockets that are pending, unanswered and
allowed for their kind.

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
       model, and two undefined offsets must answer PSLVERR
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
       message, then one started by ``FAIL_SET``, a repeated failure that
       starts no walk, and ``FAIL_CLR``. Prints ``sweep_clean_cycles`` from
       ``SWEEP_CYCLES``, which must be exactly 256.
     - Goal ``sweep_clean_cycles``
   * - ``sweep_full``
     - Every entry valid and owned by socket 5, four poison credits each
       returned in the cycle after its write. One poison write per entry, exact
       addresses. Prints ``sweep_full_cycles`` (first to last poison write,
       both included) and ``directory_entries``. A second walk over the
       poisoned lines sends nothing.
     - Goal ``sweep_full_cycles``
   * - ``workload``
     - One line in seven owned by each of sockets 0 to 6, which fail 280
       cycles apart so the walk runs without a gap. One link message per
       cycle, home pipeline requests in every cycle it accepts them. Checks
       the poison port busy in at least 85% of its window, the link in 90% of
       cycles, every directory macro accessed in 80% and each tracker macro in
       40% of cycles. Prints the window for power (``workload_start_ns``,
       ``workload_end_ns``), the busy counts and each macro's accesses.
     - DR-8
   * - ``race``
     - Failure-to-response bound on an idle block (12 cycles, printed as
       ``failure_to_response_cycles``). Socket 1's responses to 62 snoops in
       both tracker lanes sent after its failure, each two cycles later than
       the record before, so they arrive from well before to well after the
       walk's read of their record. Every pair once, both outcomes seen. The
       same with ``hp_rsp_ready`` low half the time.
     - DR-10, race window
   * - ``alloc_mask``
     - Allocations one per cycle from 8 cycles before to 24 after a
       failure message, onto records the walk is reading. Each is answered
       once, by the walk before the switch and by the allocation after it,
       with one switch. Directory writes from 8 before to 8 after a failure:
       each line poisoned once. Writes replacing hit lines as the walk
       reaches them: every new line is poisoned by a later walk. New snoops to
       failed sockets, and mixed traffic with failures and clears.
     - DR-4, R2-1, R2-2
   * - ``backpressure``
     - All 256 snoops orphaned with ``hp_rsp_ready`` low for 100 cycles.
       Six rounds of 48 allocations to a failed socket (some also pending on a
       live one) with ``hp_rsp_ready`` low for 100 cycles: ``hp_req_ready``
       must fall, nothing is lost, traffic resumes. A walk against slow poison
       credits, and random response stalls.
     - DR-5, DR-14
   * - ``core_reset``
     - Core reset alone at peak traffic. Partners reset by the channel
       resets. A failure message sent in the first cycle after the credits
       return must reach the mask. Six poison credits granted from the first
       cycle after ``poison_rst_n`` rises must carry six writes. A response to
       a snoop from before the reset is dropped and counted. An access in the
       first APB cycle after the reset. Core resets after an odd number of APB
       accesses, while a write waits, and of 6 ns around an access: PSLVERR
       within 8 APB cycles for an access made in reset, nothing carried out
       later.
     - DR-2, DR-3, R2-3, R2-4, R2-5
   * - ``apb_reset``
     - Read-only registers refuse writes, background 7 is refused, two writes
       to one register land in order, ``FAIL_CLR`` is refused during a walk.
       APB reset alone in mid-traffic after an odd number of accesses, with a
       read in its first cycle that must complete. APB reset during a write,
       which is never carried out later.
     - DR-3
   * - ``ecc``
     - Malformed link and home pipeline messages. Single errors on 17 lines
       (address, owner, state and check bits) and double errors on 9 lines
       (address, owner, state and check bits) through ``INJECT``. Corrected
       lines are poisoned with their true fields, uncorrectable ones never.
       ``CNT_CORR``, ``CNT_UNCORR``, ``ERR_LOG`` and ``ERR_STATUS`` match, the
       next walk counts the uncorrectable words again, and rewriting them
       clears them.
     - DR-13
   * - ``bist``
     - BIST with the solid background at the end of the core reset. A BIST
       start refused in mid-walk and with live pending bits, with the state
       unchanged. A BIST started over APB while link messages arrive, then the
       cleared directory and the kept mask, flags and counters. A coupling
       fault between bits 9 and 8 of word 17 of bank 3: missed with the solid
       background, caught with background 1. Backgrounds 2 and 6 pass.
     - DR-6, DR-7
   * - ``second_failure``
     - Three quarters of the directory owned by sockets 1, 2 or both. Socket
       2 fails 100 cycles into socket 1's walk: every line of both sockets
       poisoned once, one walk counted, ``SWEEP_CYCLES`` at least 256 plus the
       gap. ``FAIL_CLR`` refused meanwhile. A later failure starts a new walk.
     - R2-1

Results
-------

Verilator 5.046, RTL as of the bench's last commit, ``make bench``, seed 1:
nine runs pass and two fail. All eleven runs take about 7 s of wall time
together, ``bist`` 3.5 s of it. ``make bench-sim`` gives the same verdicts in
the four-state simulator, at about 1.5 s a run. The same verdicts come from a
Verilator build with ``--x-initial unique`` started from a random state
(``+verilator+rand+reset+2``) and from all ones (``+verilator+rand+reset+1``).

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
     - 98% of its window
     - ``workload``
   * - Directory macro accesses
     - 86 to 89% of cycles
     - ``workload``
   * - Tracker macro accesses
     - 59% of cycles
     - ``workload``

A copy of the race window that never leaves the responding socket out of the
walk's response was caught by ``race`` and ``alloc_mask`` (a pair answered
twice), so the exactly-once check is seen to fail.

Known misses
------------

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - Failure
     - Reading
   * - ``core_reset``
     - In the first cycle in which the channel resets are low,
       ``link_credit``, ``hp_rsp_valid`` and ``hp_req_ready`` can still be
       high.
     - The block's outputs should leave with the channel resets. The partner
       is in reset and takes nothing, so no transfer is lost.
   * - ``backpressure``
     - With ``hp_rsp_ready`` low, the block accepts about 18 to 20
       allocations whose allocation responses need slots. A live socket's
       response to the last accepted allocation, sent about 20 cycles after
       it, is dropped, and that snoop is never answered. Seeds 1 to 4 and 6
       fail, seed 5 passes.
     - The design: an accepted allocation's pending bits are written late,
       after more allocations were accepted than response slots were free.

Open points
-----------

These are places where the interface guide leaves the outcome open. The bench
checks the reading given here.

* ``INJECT`` and the background of ``BIST_CTRL`` after a core reset. The guide
  lists what a core reset clears but not these. The bench expects both to
  read zero.
* ``CNT_SYNTH`` is taken to count responses of both kinds, walk and
  allocation.
* A walk extended by a second failure is counted once in ``CNT_SWEEPS``.
* Whether a corrected word that is not a hit is written back. ``CNT_CORR`` and
  ``ERR_STATUS.dir_corr`` are not checked after a second walk over such a
  word.
* Writes to undefined offsets. The guide gives PSLVERR for reads only, and the
  bench does not write them.
* The shortest time from an allocation's transfer to a link response that
  must find its pending bit. The guide gives none, and the bench sends
  responses from two cycles after the transfer.
* The five-cycle bound from tracker grant to ``hp_rsp`` is not visible at the
  ports. The bench checks the 12-cycle bound from ``link_valid`` instead.
* ``FAIL_SET`` and ``FAIL_CLR`` are taken to read the failed mask.

Not checked
-----------

* The order rule for one entry (a forwarded response before a synthesized
  response decided after it).
* ``STATUS`` busy bits outside quiet points, apart from ``walk_busy`` during
  the extended walk and ``running`` during BIST.
* ``ERR_LOG`` when two uncorrectable words share the last index.
* Scan: ``test_mode`` and ``test_se`` stay low, and ``test_so`` is not read.
* BIST backgrounds 3, 4 and 5, and coupling faults in other macros or words.
* ``SWEEP_CYCLES`` of walks with hits, other than the lower bound in
  ``second_failure``.
