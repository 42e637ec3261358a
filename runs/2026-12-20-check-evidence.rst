The project's own checks on bad inputs
======================================

Each check that the project writes was run once on a deliberately broken input
(copies under build/, never committed) and failed as below. Each also fails
when it cannot run: a missing tool, file or report line, or a time-out.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``make flow-check``
     - SDC with a false path from a port that does not exist
     - ``1 constraint names match nothing``
   * - ``make flow-check``
     - SDC without the alarm output delays
     - ``check_setup reports: lop0_channel[0] (22 lines)``
   * - ``make flow-check``
     - database with a macro moved 1 um
     - ``macro ... is off the placement grid``
   * - ``make flow-check``
     - database with one VDD pin disconnected
     - ``supply pin _94419_/VDD is not connected``
   * - floorplan check
     - utilization setting 40
     - ``floorplan utilization 48.31% is not within 1 point of 40%``
   * - floorplan check
     - signal layers up to M8
     - ``signal routing layers are M2 to M8``
   * - floorplan check
     - south macro in R0
     - ``... is R0, expected MX`` and a row inside its keep-out
   * - floorplan check
     - macro moved 1 um
     - ``... has less than 2.5 um free on its pin side``
   * - floorplan check
     - a TX pin on the north edge, one flop back to DFFHQN
     - wrong edge, and an unswapped flop
   * - ``make xcheck``
     - ``ready`` left out of the reset of ``hb_table_init``
     - ``XCHECK FAIL tx0_valid unknown at 39.228 ns``
   * - ``make vt-check``
     - database with 54,466 cells swapped to SLVT
     - ``SLVT share 99.99% is above 28.0%``
   * - ``make util-check``
     - database with 30,000 extra placed flops
     - ``79.17% is outside 40.0% to 75.0%``
   * - ``make cases-check``
     - one error count changed in analyzer.txt
     - ``tests/cases/analyzer.txt differs from the model``
   * - ``make model-test``
     - window start off by one byte
     - 98 failures in ``test_window_is_last_bits_sent`` and others
   * - ``make model``
     - holding register not discarded at write-back; counter forward from W_c
       removed; ring access taking a new access at its done edge
     - drain check, stale-sum check and liveness property fail
   * - top-level bench
     - port-only stub; one line changed in each case file
     - every run fails; the run names the line
   * - ``tests/unit/run_gen.sh``, ``run_ana.sh``, ``run_peri.sh``
     - 13, 1 and 7 deliberate RTL breaks (wrong tap, forwarding removed, A4
       select dropped, binary FIFO pointers, no hop decrement and others)
     - each caught by the check named in its log

Not yet seen to fail: the branch of ``vt-check`` for a cell whose name shows no
threshold flavour, since no such cell exists in the kit.
