Core supply pads joined to the grid
===================================

The grid's own pad connection left every core supply pad open. It found the pads'
supply pins (``Connection type: Over pads``) but drew no strap, because the pins lie
inside the cells under their own top metal: the VDD pad's core pin is TopMetal2 about
23 um inside the cell edge, and the VSS pad has TopMetal2 only on the bond side, with
its core pin on TopMetal1 at the inner edge. The ring still passed the connectivity
check, so the open pads showed only when the drop was fed at the pads.

``pad_straps.tcl`` now joins each pad after the grid is built. On the north and south
the net's TopMetal1 straps run on from the ring to the pin, with a TopMetal2 plate that
stops 5 um short of the ring where the pin is TopMetal2. On the east and west a
TopMetal2 plate crosses the TopMetal1 ring from the pin to the net's own track. The core
margin grew from 350 um to 365 um, so that the plates and straps have room between the
pads and the ring, and the die from 2,219 um to 2,250 um.

The first version drew the VSS plates over the whole pad from the bond-side pin, and put
cuts on top of the ring's own vias::

   violation type: Short
       srcs: net:VSS net:IOVDD
       bbox = (706.0000, 1992.5000) - (772.0000, 2015.0000) on Layer TopMetal2
   violation type: Cut Spacing
       srcs: net:VSS
       bbox = (1890.0700, 378.4000) - (1890.8600, 379.1900) on Layer TopVia2

The second took the inner pin and kept cuts clear of the vias, but its east plates
touched the other net's straps to the pads' side pins. The third keeps 5 um from them.

================================= ========== ========== ==========
Figure                            Version 1  Version 2  Version 3
================================= ========== ========== ==========
Router violations                 199        5          0
VDD drop at the pads, mV          not run    not run    8.6
VSS rise at the pads, mV          not run    not run    4.4
================================= ========== ========== ==========

The drop is the flow's own static analysis at the fast corner (1.32 V) with the
default activity (112 mW with pads), fed at the supply pads' top metal pins. At an
activity of 0.4 (197 mW) it is 7.1 mV on VDD and 6.1 mV on VSS, against the limit of
1.6%. The power-virus workload was not run, so these figures are estimates.
