Top level: trial placement
==========================

``make top-place`` on a clean checkout of commit ea0ecb6 took ``id_dict``
(24,284 cells of its own after synthesis,
the banks as the bank flow's abstract at placement) through floorplan, grid,
global placement with the top's two scan chains, repair and detailed
placement at 909 ps. The four banks stand in one row along the north edge
with 10 um channels, ports facing south, and the 50 um strip below them holds
the eight bucket-buffer register files (two under each bank) and the top
logic. Stream pins are on the south edge in the written DMA order.

After global placement the worst setup path was -167.8 ps (TNS -17,715 ps).
Repair and detailed placement brought it to -12.3 ps (TNS -228 ps), inside
the trial goal of -45 ps but not met. The worst paths start at the
``pwr_iso_en`` pin, which has a 500 ps input budget and sits on the west
edge, and end at registers in the middle of the strip (``pwr_dict_idle``,
the bank count registers):

.. code-block:: text

   pwr_iso_en (in)                       500.0  input external delay
   ... 10 buffers across the strip ...
   bank_count[22]$_DFF_P_/D              863.5
   pwr_dict_idle$_SDFF_PN1_/D            848.2  (D slew 93.9 ps)

==================  ===============  ==============
Figure              Global place     Detailed place
==================  ===============  ==============
Setup WNS at SS     -167.8 ps        -12.3 ps
Setup TNS at SS     -17,715 ps       -228 ps
Cells               n/a              26,580
SLVT share          n/a              8.3%
Utilization         n/a              79% (banks included)
==================  ===============  ==============

An earlier run of this level, from an uncommitted working tree while the top
RTL was being fixed (24,011 cells), met setup with +1.4 ps and 5.9% SLVT; its
worst path was the prefix sum of ``offset_sum``. It is kept only as a
comparison, because its inputs were never committed. The fix
for the new worst paths belongs in the RTL: the clamps must see
``pwr_iso_en`` directly, but ``pwr_dict_idle`` and the count registers can
take a copy registered next to the pin, one cycle later.

The bank abstract was taken at placement, so it carries ideal clocks and no
tree latency. The top's timing across the bank boundary is therefore an
estimate until the abstract comes from the routed bank. Not run: clock tree
at the top, routing, IR drop, sign-off timing.
