Liberty model against the flat timing (release-7's final database)
==================================================================

``make views-liberty-check`` writes a short STA of the Liberty model of each
corner, with the project SDC's port budgets and BUFx4 drivers, and compares
the worst setup and hold slack of each port group with the flat timing of the
final database (netlist and SPEF, same SDC), with a tolerance of 5 ps. At
commit 37d2798 it failed at SS on release-7's final database. Three ways of
writing the model were run on that database (``make views-liberty-check``
with ``VIEWS_ODB`` on release-7's ``6_final.odb``, 4 threads, one corner a
session); the third is the one that commit a482a65 keeps.

Ways of writing the model
-------------------------

* **0, as at 37d2798.** The project SDC without its set_driving_cell, so every
  input port is an ideal step (slew 0), and the SPEF read before the SDC's
  output loads.
* **F.** As 0, but the setup and hold arcs of the inputs worked out with the
  SDC's driving cells put back, less the delay from each path's start pin to
  the next pin (the driver and the boundary net) on the data and on the clock
  path.
* **A (kept).** Each input port is given the slew that the SDC's driver gives
  at that pin on the flat design (``slew`` lines of the flat timing,
  ``set_input_transition``), and the SPEF is read again after the SDC, as the
  flat timing does, since OpenSTA times the output loads wrongly until then.

Model minus flat slack, in ps
-----------------------------

Only the compared figures; TX and the output hold figures are not modelled
(see *Hatchettite-BERT integration notes*, Liberty model).

============ ====== ====== ====== ====== ====== ======
group, check 0 SS   F SS   A SS   0 FF   F FF   A FF
============ ====== ====== ====== ====== ====== ======
request su   +3.2   ?      +3.8   +3.3   -5.0   +2.9
request ho   -1.8   +6.4   -3.1   -3.2   +6.2   -2.9
rx su        +0.3   +2.7   +4.5   +0.5   +0.4   +2.5
rx ho        +5.3   +1.7   -1.4   +0.4   +1.6   -1.7
alarm su     -5.1   -1.9   -1.9   -3.6   -1.3   -1.3
ring_in su   +1.5   +0.1   -1.0   -0.6   -0.5   -0.8
ring_in ho   -4.2   +7.2   -3.1   -3.0   +8.2   -1.9
ring_out su  -2.8   -3.2   -3.2   -4.3   -0.5   -0.5
scan_in su   +2.9   -4.6   +3.8   +3.3   -5.1   +3.0
scan_in ho   -1.8   -4.6   +8.0   +1.9   -0.5   +0.9
scan_out su  -3.0   -3.1   -3.1   -4.4   -2.6   -2.6
============ ====== ====== ====== ====== ====== ======

Way 0 passed at FF; at SS it failed rx hold (+5.3) and alarm setup (-5.1).
The log of way F's SS request setup line was overwritten by the next run, so
that figure (?) is not kept. A first trial of way A without reading the SPEF
again put every clock-to-output group 5.8 to 12.1 ps low (alarm setup -12.1 at
SS): the SDC sets the output loads after the SPEF is read, which OpenSTA times
wrongly until the SPEF is read again.

Causes
------

* The model's arcs are scalars, valid at one input slew. Written from ideal
  steps, the first stages behind each pin, the clock trees' first buffers
  included, are timed faster than behind the BUFx4's 49 to 79 ps at the clock
  pins. That is why way 0 showed rx hold 5.3 ps high.
* Way F removes the boundary nets from the arcs. The chip's timer then drives
  the pin's whole capacitance as one load, which at the clock pins is 6.4 ps
  quicker than the driver's delay into the distributed net (24.5 against
  30.9 ps at clk_core, SS), so every clk_core and ring_clk hold figure came out
  6 to 8 ps high.
* Way A leaves one group outside the tolerance: scan_in hold at SS, 43.9 ps in
  the model against 35.9 ps flat (scan_in[2] to
  u_engine1.u_ana_pipe.ha_word[3]/SI). Each scan input runs about 20 fF of
  wire from its pin to its first buffer. The model times that net as a ramp at
  the pin through the net's RC: 16.6 ps of wire, 130 ps of slew at the buffer,
  54.1 ps through it. The flat timing puts the same net into the driver's
  load: 40.6 ps in the driver, no wire delay, 99 ps of slew, 48.9 ps through
  the buffer. The data path is therefore 10.8 ps slower in the model, and its
  clock 3.6 ps later.

The miss stands in ``signoff/pending`` under views-liberty-check, and the
integration notes tell the chip to take scan-input hold from the flat view.
No tolerance was changed.
