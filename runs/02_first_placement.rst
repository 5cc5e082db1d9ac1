Run 2, first placement
======================

The netlist of run 1 was placed on the designed floorplan: 1:1.5 outline sized
for 52% utilization from the synthesized cell area, the six row SRAMs in two
facing columns around the update channel, the two small SRAMs in the east strip,
the north-east keep-out, pins on their edges, the M1 to M9 grid and taps.

::

   [INFO DPL-0009] Utilization: 55.8%
   place: tap reach 12.47 um at worst
   worst slack max -10.6
   tns max -26.3
   [INFO GRT-9038] Overflow: 62 tracks on 62 gcell edges, 14 edges short of tracks.

Setup is within the aim of 5% of the period at placement. The worst path runs
from the reverse hash's level register through its lane test. The overflow is
that of a global route estimate with the placer's derated capacity, and run 3
routed with none. The placer put the front end beside the channel rather than in
the west strip. A narrower west strip cost 10 to 30 ps in trial placements, so
the strip widths of the plan were kept.

Not checked here: the clock tree, hold and detailed routing (run 3).
