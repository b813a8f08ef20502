Top level: trial placement
==========================

``make top-place`` took ``id_dict`` (24,011 cells of its own after synthesis,
the banks as the bank flow's abstract at placement) through floorplan, grid,
global placement with the top's two scan chains, repair and detailed
placement at 909 ps. The four banks stand in one row along the north edge
with 10 um channels, ports facing south, and the 50 um strip below them holds
the eight bucket-buffer register files (two under each bank) and the top
logic. Stream pins are on the south edge in the written DMA order.

After global placement the worst setup path was -138.8 ps (TNS -30,839 ps).
Repair and detailed placement met setup at SS with +1.4 ps. The worst path
after placement runs from a bank count register through the prefix sum of
``offset_sum``:

.. code-block:: text

   counts[36]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)                 72.3
   ... carry chain of the prefix sum ...
   u_offset_sum.prefix_sum[0][54]$_DFF_P_/D                   856.3
   data required time                                          857.7

==================  ===============  ==============
Figure              Global place     Detailed place
==================  ===============  ==============
Setup WNS at SS     -138.8 ps        +1.4 ps
Cells               n/a              26,516
SLVT share          n/a              5.9%
==================  ===============  ==============

The bank abstract was taken at placement, so it carries ideal clocks and no
tree latency. The top's timing across the bank boundary is therefore an
estimate until the abstract comes from the routed bank. Not run: clock tree
at the top, routing, IR drop, sign-off timing.
