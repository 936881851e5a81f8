Skewed flow table
=================

The first full pass missed the sustained rate on run ``workload``: 5.36 cycles per header in and out and 24 active
flows at the fewest, against 2.0 and 64. Five of the run's 64 flows hashed to set 30 of the single-index table, and
each time all five held a header the fifth waited in the commit stage with ingress held behind it (design review
D4). We changed the flow table to the skewed four-way organization of the specification (section Flow table
capacity). SRAM A is indexed by the existing CRC-6 and SRAM B by a second CRC-6 with generator
x^6 + x^5 + x^2 + x + 1. A miss goes into the emptier of the key's two rows, and a set is defined as the key's four
candidate ways.

Order of work
-------------

The stall rates were derived first with ``scripts/flow_table_rates.py`` (seed 1) and written into the
specification, then the commit-pipeline model was brought to the new table, and the RTL, the reference model and the
testbench followed. The workload keeps the 64 keys that it drew before, from the same seed.

.. list-table:: Model check (``make model``, four threads)
   :header-rows: 1

   * - Model
     - States
     - Time
   * - messages (unchanged)
     - 976,436
     - 45 s
   * - commit pipeline, skewed, three flows over two rows of each SRAM
     - 1,909,796
     - 122 to 162 s
   * - commit pipeline, full set of two ways
     - 861,068
     - 46 s

``make model-mutant`` catches all nine mutants, among them a bypass that ignores which SRAM was written, misses that
fill row A first and a hit search confined to SRAM A. The model without mutants found no fault. The cases that the
mutants' counterexamples give are sent by runs ``orders`` and ``skew_full``.

RTL
---

Commits ``49e93e7`` and ``1459d6e`` change the flow hash (generator as a parameter), the flow table (two row
addresses, valid bits per SRAM, row and way, the emptier-row choice, a bypass keyed by SRAM and row, retirement by
SRAM, row and way) and the commit stage's descriptor fields (row and way, bit 7 the SRAM). The second commit keeps
the compare stage's valid bits and bypass selects while a header waits, which removed the valid-bit lookup from the
end of each B cycle. Top synthesis gave 46,772 cells against 46,931 with one index. The latest paths in synthesis
are the engine select's loss to its counter (0.5 ps) and the two hashes to the flow SRAM addresses (0.6 and 1.0 ps).

Bench
-----

Sign-off's bench check (``signoff run --only bench``, Verilator, seed 1) on commit ``3284ad0``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Single index (second pass)
     - Skewed
   * - ``workload`` cycles per header in and out
     - 5.3577 and 5.3649
     - 2.0000 and 2.0000
   * - ``workload`` active flows, fewest
     - 24
     - 64
   * - ``workload`` full-set wait cycles
     - 10,990
     - 0
   * - ``turnover`` cycles per header in and out
     - not run
     - 2.0522 and 2.0481
   * - ``turnover`` active flows, mean and fewest
     - not run
     - 77 and 46
   * - ``turnover`` flows started, full-set wait cycles
     - not run
     - 2,896 and 157
   * - ingress to first dispatch beat
     - 6 cycles
     - 6 cycles

The first skewed runs read 2.0024 cycles per header out: 5,993 headers left in the window while 6,000 entered. The
run's own progress lines showed the cause. The number of blocks held rose from 142 to 149 during the first 700 cycles
of the window and then stayed at 149 to the end, so the window opened before the design held its steady number of
headers, and the seven that were still filling it read as a shortfall of egress. The window now opens after 1,000
headers instead of 400, and both figures read 2.0000. The keys, the seed and the engines' latencies are unchanged.

Run ``turnover`` gives each flow one to four headers before a new random key takes its slot, with about 77 flows
active. It stays above 2.0 cycles per header, as the specification predicts for turnover with this many active
flows (2.12 at 80 active). It stands in ``signoff/pending`` under a project key with its figure and cause (design
review S1). Run ``skew_full`` fills a key's four candidate ways with flows that share only its row A or only its row
B, and checks that the key's header holds ingress until one of them is granted in cycle g and commits in g + 1.

Sign-off's design check allows twelve bench runs, and the first clean sign-off of the skewed RTL failed it with
fourteen (``fail bench/runs: 14 runs (at most 12)``). Run ``r3``, the full-set run of design review R3, now sends
the cases of ``skew_full`` after its own, and ``turnover`` runs only in ``make bench``, with the same simulator and
seed and the same figures. Both pass there (commit ``41730f8``).

Each new check was seen to fail on a bad RTL copy (``make bench-bad``, the edits in ``tests/cases/bench_bad_*``,
applied to copies in the build folder, with any RTL assertion that would fire first removed):

.. list-table::
   :header-rows: 1

   * - Edit
     - Refused by
   * - misses fill row A first
     - ``skew_full``, ingress and a commit while the four ways were held
   * - retired row compared with row A only
     - ``skew_full``, a ready key that did not commit
   * - ``FULL_SET_WAITS`` counted in both phases
     - ``skew_full``, grew by 114 for 57 cycles lost
   * - commit not merged into the next header's valid bits
     - ``skew_full``, back-to-back fill
   * - bypass matched on the row index alone (two forms)
     - ``orders``, the bypass-by-SRAM cases
   * - hits searched in SRAM A only
     - ``orders``, the bypass-by-SRAM case
   * - one hash for both SRAMs
     - ``turnover``, the stall prediction

These edits were run on the bench before its last two changes (report text, and ``r3`` sending the ``skew_full``
cases), and were not run again after them. No RTL edit was found that the re-read cases catch: this RTL reads a
header first when it enters the read stage, and two edits that drop the re-read passed ``orders``.

Not checked here
----------------

- The model leaves out a flow that shares only row B with another (four flows ran past 15 minutes), and its full-set
  run reaches a full set of two ways, not four.
- The turnover rate is measured for one mix of flow lifetimes (one to four headers, 77 active). The specification's
  table gives the trend with the number of active flows.
