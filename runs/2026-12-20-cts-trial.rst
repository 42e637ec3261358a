Stock clock tree on the CI placement
====================================

After the CI run place-3 (commit 57965f8) the flow's own ``cts`` step was run
on its database with the stock settings, to see where the tree step stands
before the project's clock-tree scripts exist. It stopped at once:

::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 80 sinks.
   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance u_tx_lane1.u_fclk.u_inv

The forwarded-clock cells, which the RTL instantiates as kit cells, are
dont_touch in the placed database. The project's scripts do not set this, and
where it comes from was not traced. The tree builder needs to move their clock
input onto a tree leaf. The trial trees of the one-lane study lift dont_touch on
``u_tx_lane*.u_fclk.u_*`` before the tree and got through, which the project's
tree step must do too, putting each cell on the leaf of its lane's TX
registers. The log also shows the stock builder gathering 80 macro clock sinks
(the SRAMs' rclk and wclk pins and the clock gates) into a tree of their own,
which the plan forbids: the SRAM clock pins hang on the register tree.

Nothing else of the tree step was measured.
