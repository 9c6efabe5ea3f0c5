05 Global route overflow beside the column
==========================================

The first global route of the new grid and tree ended with four gcell edges over by one track, all in the middle region at the macro column's west end (x 800 to 936 um, y 547 to 583 um), where the cache tags, the stall driver and the fill-port nets meet. The detailed router still finished clean.

::

    Metal2  ... 0 /  1 /  1
    Metal4  ... 0 /  1 /  2
    Metal5  ... 1 /  0 /  1
    Total   ... 1 /  2 /  4
    [INFO GRT-9011] Tightest area (820.8, 561.6) (849.6, 590.4) um: 102% of what detailed routing can fill

The share of each layer held back for the detailed router was lowered from 0.65, 0.5, 0.15 and 0.15 (Metal2 to Metal5). Metal2 and Metal3 at 0.55 and 0.45 alone left one Metal4 edge over; Metal4 at 0.1 cleared it.

====================== =========== =========== ==========
global route           overflow    DRC         antenna
====================== =========== =========== ==========
before                 4           0           0
Metal2, Metal3 lower   1           not run     not run
after                  0           0           0
====================== =========== =========== ==========

Unchecked: the tightest area still stands at 101% of what the detailed router can fill, so a larger netlist may overflow there again.
