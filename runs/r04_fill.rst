Fill and density of the GDS
===========================

The router's fill is one shape a layer, kept 1 um from wires and 1.2 um from other fill.
On the first GDS it left Metal1 and Metal2 under their global minimum of 35%, and the kit
adds no Activ or GatPoly fill at all. The kit's own filler did not finish its Activ and
GatPoly step in 25 minutes on the whole die, so ``fill.drc`` fills these layers in tiles
on eight threads, with the kit's shapes and keep-outs. It then took over Metal1 to Metal4
as well, with shapes along each layer's routing direction, 0.45 um from wires and small
squares in what the large shapes leave. The router keeps Metal5 and the top metals.

The kit's density deck (``run_drc.py --density_only``) gave::

   Metal2     Density % = 19.94%  [Min = 35.00%,  Max = 60.00%]
   Violated rules are : {'M4Fil.h', 'M2Fil.h', 'M3Fil.h', 'M1.j', 'M2.j'}

and after the last change::

   Metal2     Density % = 45.85%  [Min = 35.00%,  Max = 60.00%]
   KLayout DRC Check Passed: No DRC violations detected in the layout.

========================== ====== ====== ====== ====== ====== ======
Density, %                 Step 1 Step 2 Step 3 Step 4 Step 5 Step 6
========================== ====== ====== ====== ====== ====== ======
Activ (35 to 55)           41.8   42.4   42.4   42.4   42.4   42.1
GatPoly (15 or more)       17.3   17.7   17.7   17.7   17.7   17.5
Metal1 (35 to 60)          29.8   44.0   44.2   44.2   44.5   43.8
Metal2 (35 to 60)          19.9   42.4   44.1   44.3   46.4   45.9
Metal3 (35 to 60)          39.8   39.3   49.8   49.8   51.8   51.2
Metal4 (35 to 60)          39.8   38.9   51.3   51.6   53.8   53.9
Windows under 25%          7      7      2      2      1      0
========================== ====== ====== ====== ====== ====== ======

Step 1 has the router's metal fill and our Activ and GatPoly fill. Step 2 adds Metal1 and
Metal2 fill, step 3 Metal3 and Metal4 with closer keep-outs, step 4 turns the shapes along
the routing direction, step 5 leaves Metal1 to Metal4 to ``fill.drc`` alone, and step 6
lays each open area on a grid of its own.

The window that held out longest (400 to 1,200 um by 800 to 1,600 um) covers the upper
lane pairs. The SRAMs take 23% of it at 35% Metal2 of their own, and the channels between
them carry Metal2 wires that split the free space into columns that are often narrower
than a 2 um fill shape with its keep-outs. A common fill grid used half of the area where
a shape fits, a grid for each open area more, and the window went from 24.8% to 25.5%,
which passes with little to spare. A Metal2 adjustment of 0.5 in place of 0.65 gave more
wires but no more density (24.7%) and was taken back. The full DRC and LVS were not run
on these layouts.
