Lane ECO on the routed database
===============================

``flow/rtmr_lane/eco.tcl`` of commit 242aa98, run by hand at eight threads in a
scratch folder on a copy of the routed lane of commit d14f6ce (the lane of
runs/signoff-lane.rst). Figures are from the flow's own extraction, not from
sign-off.

What the stage did
------------------

* Shift mode (the shift SDC alone) at SS and FF: ``repair_design`` found the 2
  slew misses and resized ``scan_lockup_1`` to DLLx2 and added 4 buffers in 2
  nets; ``repair_timing -hold`` added 3 hold buffers at the scan inputs.
* Every old cell was locked; the 8 new or resized cells were legalized with a
  site of padding each side.
* First attempts rerouted only the touched nets (and then also their neighbours'
  nets). Both stopped with ``DRT-1231`` on the SE pin of
  ``u_dn/u_encode/pipe_data[63]``, a flop far from every new cell: the router
  computes access points only for the pins of nets without wires, and its
  search boxes then reroute other nets. A second ``detailed_route`` in the same
  session after that error kept the first attempt's 509 violations. The stage
  now clears every signal net's wires, keeps the guides, and routes once.

Result
------

.. code-block:: text

    [INFO FLW-0086] The ECO changed 8 cells; all 35826 routed signal nets lose their wires.
    [INFO FLW-0087] The ECO's detailed routing left 0 DRC markers.
    eco: 696.57 s 7616996 kB

======  =====  ==============  =============
mode    check  SS (ps)         FF (ps)
======  =====  ==============  =============
shift   setup  +4,383.7        +4,533.7
shift   hold   +13.9           +6.6
func    setup  +5.8            +84.9
func    hold   +20.0           +6.6
======  =====  ==============  =============

No slew or capacitance violation in either mode. Functional setup at SS fell
from +11.8 to +5.8 ps with the new routing of every net; the worst paths are the
scan_out ports, as before.
