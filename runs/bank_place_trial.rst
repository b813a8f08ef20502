Bank partition: trial placement
===============================

``make bank-place`` took ``dict_bank`` (``TRACKER_DEPTH`` 24, 13,959 cells
after synthesis) through floorplan, grid, global placement with scan flops
swapped in and two chains stitched by placement, repair and detailed
placement at 909 ps. The outline is 110.862 x 180.36 um: the planned 111 um
width with 20.911 um compare channels, and a height sized for 53% after the
clock tree. Runtime with four threads: floorplan 24 s, grid 49 s, global
placement 225 s, placement 68 s, clock tree 371 s.

After global placement the worst setup path was -164 ps, from the valid and
ID macro through the first-match and local-ID select. Repair and detailed
placement closed it to -0.9 ps:

.. code-block:: text

   u_id_sram.u_macro/rd_out[63] (fakeram_256x128)      239.8
   ... first match, OR tree, local-ID select ...
   rsp_local_id[7]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  859.7
   data required time                                   858.7
   slack (VIOLATED)                                      -0.9

==================  ===============  ==============  ============
Figure              Global place     Detailed place  Clock tree
==================  ===============  ==============  ============
Setup WNS at SS     -164.2 ps        -0.9 ps         +1.7 ps
Cells               14,186           14,185          17,892
SLVT share          4.7%             4.9%            4.7%
Utilization         50.8%            51%             52.9%
==================  ===============  ==============  ============

The trial clock tree puts the macros 63 to 72 ps ahead of the registers, short
of the planned 80 ps, and adds 2,670 hold buffers, mostly on the short scan
connections and at the macro inputs. Worst hold after the tree is +1.0 ps.

The layout picture (dict_bank_place.png) shows that the placer puts the
compare logic of the second key pair in channel B and in the south half, and
leaves channel A, between K0 and K1, nearly empty. The compare slices of the
plan are therefore not yet in their channels. The next run should bound the
compare registers of each pair to its channel (region or placement guide) and
then judge congestion at global route. Not run: routing, extraction,
sign-off timing.
