Weak cells in placement
=======================

Synthesis bars the kit's ``*xp*`` and ``*x1p*`` cells, as the platform
does, but the placement steps did not, and the timing-driven placement and
repair put in several thousand of them::

    4893  INVxp33_ASAP7_75t_R
     640  INVxp67_ASAP7_75t_R
     495  XOR2xp5_ASAP7_75t_R
     321  HB1xp67_ASAP7_75t_R

The flow now bars the same cells at every stage, so that the router meets the
cells that synthesis chose and sizes up from them. The same netlist was
placed both ways:

=====================  ==============  ==============
figure                 xp cells used   xp cells barred
=====================  ==============  ==============
placed cells           39,343          39,356
xp cells placed        about 8,000     0
WNS at SS, func        +18.6 ps        -1.1 ps
TNS at SS, func        0.0 ps          -1.1 ps
design area            18,598 um2      18,710 um2
=====================  ==============  ==============

Barring them costs about 20 ps here, within the spread of 30 ps that single
placements of one netlist show. Whether the xp cells route clean was not
tried, so the choice should be looked at again once the design is routed.
