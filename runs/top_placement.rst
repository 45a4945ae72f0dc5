Top placement
=============

The top (``bxid``) was synthesized with the slice as a black box and placed
with four copies of the slice's abstract from slice_place_2. Timing is at
the slow corner with the functional constraints, ideal clocks, and the
slices' clock pins 1.5 ns early to stand for their trees.

Synthesis and floorplan
-----------------------

Synthesis (synth_top) gives 15,260 cells, 3,576 flops and 277,383 um2,
against the plan's estimate of 10,000 cells. The router's two-entry stages
and the merger's arrival registers take most of it. The die is
3,602.40 um square: the slices are 1,620.48 x 1,549.80 um, the vertical
channel 60.00 um and the horizontal channel 56.70 um (15 rows, since 16
would be 60.48 um), with margins of 117.18 um south, 245.70 um north,
125.76 um west and 93.12 um east.

top_place_1
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - cells
   * - global placement
     - +0.278
     - 0
     - 18,424
   * - detailed placement
     - +0.960
     - 0
     - 18,461

After global placement the worst endpoints are the scan enable into
slices 3 and 0 (+0.278 ns) and the retimed resets into the slices
(+0.98 ns). The constraint checks of both modes pass on the placed top:
no name that matches nothing, no unconstrained endpoint, the slices in
their orientations, channels of 60.00 and 56.70 um, and no open supply.

Global route trial
------------------

One global route of the top ran on an earlier abstract of the slice (an
outline 8 um larger). It overflowed by 7,132 tracks, 0.7% of the die, at the
two mouths of the vertical channel, with a worst edge at 460%. About 270
nets must pass each 60 um mouth to reach the slices' pins on the channel
edge, against about 230 tracks. Lower layer derating, routability-driven
placement and routing the long nets on the top metals changed little, and
moving the segment arrival registers into the channel made it worse (15,363
tracks over). The pin plan at the channel mouths needs a change before the
top is routed. The pin plan and the east lane that followed took the
overflow to none (run record Top routing, ``top_route_13`` on).

Not run
-------

The clock tree of the top was built once on the earlier abstract, whose
clock pin carried about 20 pF because the slice had no tree inside. Its
figures (taps at 6.9 ns) say nothing about the design and are not used.
Routing, flat timing and sign-off of the top were not run here. They
followed in the run records Top routing, Measurements across the levels and
Sign-off runs.
