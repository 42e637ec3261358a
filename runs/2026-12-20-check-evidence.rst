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
   * - ``make scan-sim``
     - stitched netlist with the first SI pins of chains 0 and 5 swapped; chain
       5 cut; SE of one flop tied low
     - ``chain 0 (clk_core) crosses into rx_fclk0``; ``chain 5 is broken
       after ...``; ``SCAN FAIL chain 3 ... expected 0, got x``
   * - ``make lane-report``
     - global-routed database with one rx0 capture clock buffer swapped to
       HB1xp67; one capture flop's D pin disconnected; a SPEF with a syntax
       error
     - ``rx0 capture hold slack -156.5 ps >= 0 missed``; ``rx0 has 142 ports
       and 141 timed max endpoints``; ``unexpected line: [ERROR STA-1670]``
   * - ``make clock-report``
     - the same swapped buffer; one SRAM wclk disconnected
     - ``rx_fclk0 capture insertion latest 306.7 ps <= 120 missed``; ``no
       clock arrival at ...u_macro/wclk``
   * - ``make views-lef-check``
     - a small known-good block with a reserved track obstructed, an own
       track left open, M7 as one rectangle, the outline one pitch wider and
       a pin removed; the raw write_abstract_lef output of the block
     - each fails with its own line; the raw abstract gives ``724 of 724
       reserved M7 tracks are blocked``

Not yet seen to fail: the branch of ``vt-check`` for a cell whose name shows no
threshold flavour, since no such cell exists in the kit.
