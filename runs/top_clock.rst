=============================================
Top clock tree: memory leaves and tile lead
=============================================

The top was synthesized from the RTL with registered stream inputs (30,882
cells, 8,753 flops, 101 clock gates), placed, and given its clock tree four
times. The first three used tile views written from the tile's global
route, because the routed tile was not ready. The last one used the routed
tile's views, after a new synthesis and placement with them.

First tree
----------

The clock script hung each memory's clock pins on the nearest net from a
tree buffer to scan flops. Two faults showed:

* Some of those nets were behind clock gates (``u_ingest.dy_write_clk``,
  ``u_drain.dw_output_clk``, ``u_drain.g_dw_entry[2].high_clk``), which
  would have gated the memories. Only leaves that reach the port through
  buffers alone now qualify.
* ``insert_buffer`` stopped with ``[ERROR EST-0104] inconsistent parasitics
  state``, because the memories had been reconnected without new
  parasitics. The script now estimates them before it measures.

With scan_en free in the flow, its paths to the ring's SE pins fell under the
889 ps bound between ``clk`` and ``ring_clk`` (setup -296 ps). Both sign-off
modes held scan_en at the time, so the flow gives those paths the shift
period, as it does every other shift path.

Second and third trees
----------------------

Hold repair then needed 9,646 buffers and stopped at its limit::

   [INFO RSZ-0032] Inserted 9646 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

At FF the worst hold endpoints were 2,494 SI pins (to -80 ps), 2,482 D pins
(to -56 ps) and about 950 memory inputs (to -146 ps). The accumulator
banks were clocked 661 to 709 ps at SS on a shared leaf up to 41 um away,
against 498 to 618 ps at the registers. Each memory now gets a leaf buffer
of its own from the net that feeds the nearest register leaf, which put
the memories at 523 to 578 ps, and repair may add buffers up to 40% of the
instances.

The tile lead was balanced on the mean over all tiles. Per tile, against the
feed registers of its own pair, it ranged from -45 to +32 ps at SS. The
script now adds buffers on the branches until no tile is late and then in
front of each early tile. Its first version placed those buffers at the
tile's origin instead of at its ``clk`` pin and overshot to +76 ps.

Last tree
---------

=======================================  ===============  ===============
Figure                                   third tree       last tree
=======================================  ===============  ===============
tile views                               global route     routed
tile insertion, SS / FF                  179.3 / 108.0    171.4 / 103.7
E3 to E4 offset, SS                      -45 to +32 ps    -9.7 to +9.3 ps
E3 to E4 offset, FF                      -29 to +36 ps    -8.4 to +17.5 ps
buffers for the lead                     1                18
hold buffers                             14,828           13,154
hold WNS after repair (5 ps margin)      -11.9 ps         +5.0 ps
setup WNS after repair                   -96.8 ps         -52.0 ps
=======================================  ===============  ===============

The remaining setup miss is at the ENA pins of ``u_ingest.u_x_beat_gate``
and ``u_ingest.u_dy_beat_gate``. Their enables come from the ``x_valid`` and
``dy_valid`` pins, which keep 529 ps of the period, and each gate drives a
256-bit beat register, so its clock arrives ahead of the registers by the
delay of the tree below it. This needs a change in the RTL (the beat
registers on their own enable instead of a clock gate, or the enable taken
from a register).
