Release-8, the release run (release 1.0)
========================================

``make signoff`` on a clean clone of commit a482a65 beside the locked limits,
from an empty build folder, 8 threads and OR_SEED 1729, with no restart.
Once the views were written, ``signoff run --record`` ran beside it on the same
build, and ``signoff run --release`` once that had ended.

a482a65 changes against release-7's commit (dea42d1): the own reports read the
kit's sequential Liberty without the clock gates' falling-arc condition
(3716f87), the views gain the pin and chain order and the Liberty model's check
(37d2798), the model is written at the slew of the SDC's driver and its check
becomes an own check, and handoff/ holds the views made from release-7's final
database (a482a65). Of these, only report_setup.tcl reaches the flow, through
the TX ECO and the hold ECO that read it, and both planned what they planned in
release-7.

.. list-table::
   :header-rows: 1

   * - stage
     - ended at (start 21:12)
   * - synthesis, floorplan, placement, clock tree
     - 21:42
   * - global route
     - 22:12
   * - detailed route (7 iterations) and the TX ECO
     - 23:41
   * - fill, final report, hold ECO, views
     - 00:02
   * - own checks
     - 00:21
   * - ``signoff run --record`` (beside the own checks)
     - 00:44
   * - make's ``signoff run``
     - 00:51 (``make signoff`` ended with status 0)
   * - ``signoff run --release``
     - 01:11

Same layout as release-7
------------------------

The flow repeated release-7 exactly. The databases up to the clock tree have
the same checksums. The global-route log differs only in its run times, and so
do the router's violation counts (13,644, 1,458, 654, 6, 2, 2, 0). The TX ECO
plan is the same 72 swaps, and the hold ECO swapped nothing. The seven views
that sign-off compares are byte for byte those that ``make handoff`` had
written from release-7's final database. Every figure below is therefore also
release-7's.

Sign-off
--------

The run with --record:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        42 of 42 items passed, 564 s
   PASS  clocks       28 of 28 items passed, 1185 s
   PASS  mutants      2 of 2 items passed, 2480 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hatchettite_bert: 29 passed; not applicable: frozen, antenna, levels, faults, record

runs/signoff.csv came out the same as release-7's and is not changed.

make's own ``signoff run`` of the same build, its record check comparing with
that file:

::

   SIGNOFF PASS hatchettite_bert: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run --release`` after it, on the same build:

::

   PASS  mutants      2 of 2 items passed, 1645 s
           note: survivor 104 (control): rtl/hb_ring_handshake.sv:179: ... inverted ...
           note: survivor 109 (control): rtl/hb_ana_pipe.sv:558: ... stuck at 1, in the logic of u_engine1.u_ana_pipe.cnt_ren
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hatchettite_bert: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the probe bench of tests/mutants does not count, so mutant 109,
which only that bench catches, survives there too (18 of 20 in control logic
against the bar of 14). The release makes commit a482a65 release 1.0.

Own checks
----------

::

   xcheck passed
   scan-sim passed
   lane-report passed
   clock-report passed
   port-hold-report passed
   hold-near-report passed
   util-check passed
   vt-check passed
   views-lef-check passed
   views-liberty-check failed, listed in signoff/pending

views-liberty-check failed at SS on the hold of the scan inputs, as its
pending row states and as found on release-7's database (run record *Liberty
model against the flat timing*):

::

   scan_in   hold      43.9     35.9     +8.0  fail
   Error: views_liberty_check.tcl, 142 the SS model misses the flat timing on scan_in hold

Its FF half was not run in the release run: the own check ran make without
-k, so the SS failure stopped it. The FF half was run afterwards on this run's
final database, with the same scripts, and passes, every group within 2.9 ps.
Since the commit after this run's record each own check runs with -k.

The other checks, on the final database:

- port-hold-report: every scan port holds at global route, with one corner
  loaded, in both modes. The worst is +16.0 ps at FF (scan_in[2]), against the
  8 ps margin.
- hold-near-report: no endpoint within 3 ps of hold at SS or FF in either
  mode.
- util-check: 49.72%, core 136.836 x 205.200 um, die 138.996 x 207.360 um, as
  frozen.
- vt-check: SLVT 12.91% of 54,736 cells.
- lane-report, at SS:
  - RX setup +153.0 / +155.1 ps and hold +106.1 / +101.0 ps;
  - TX setup +3.0 / +3.1 ps and hold +20.4 / +26.1 ps;
  - every one of the 142 capture flops and 142 TX pins of each lane within
    its budget.

  At FF, RX setup is +149.4 / +150.6 ps and hold +126.4 / +123.1 ps, and TX
  setup +12.3 / +12.0 ps and hold +38.9 / +50.5 ps.
- clock-report: clk_core from 219.7 to 316.4 ps with 68.1 ps of skew at SS,
  and the RX capture flops at 69.8 / 73.5 ps with 5.5 / 7.1 ps of skew.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-6
     - release-7
     - release-8
   * - commit
     - 9b389a7
     - dea42d1
     - a482a65
   * - core outline (um)
     - 136.998 x 205.200
     - 136.836 x 205.200
     - 136.836 x 205.200
   * - worst setup, signoff (ps)
     - +3.0 (TX at SS)
     - +3.0 (TX at SS)
     - +3.0 (TX at SS)
   * - worst hold, signoff (ps)
     - -2.6 (scan_in[6] at FF)
     - +5.5 (SRAM write data at FF)
     - +5.5 (SRAM write data at FF)
   * - own checks failing
     - not all run
     - port-hold-report (script)
     - views-liberty-check (listed, SS scan_in hold +8.0 ps)
   * - rebuilt
     - N/A
     - N/A
     - 7 of 7 views equal
   * - lock
     - N/A
     - passes
     - passes
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS
     - SIGNOFF PASS, and with --release

Not run or failed
-----------------

- views-liberty-check fails at SS, as above; it stands in signoff/pending.
- Its FF half was judged afterwards, not in the run, for the reason above.
- The first cell behind each scan input stands 1 to 131 um (x plus y) from its
  pin, 110 um for scan_in[2], since the stitching step places each chain's input
  buffer at the chain's first flop. The boundary nets that this leaves are the
  cause of the model's miss. Putting
  a buffer at each scan input pin, as the flow already does at far output
  pins, changes the layout and needs a run of its own.
- No TT figure is judged by the project's own reports, only by sign-off.
