Run 32: the derivative's floorplan at placement
===============================================

The derivative's first floorplan (``flow/layouts/decode_cluster_portrait.tcl``,
the plan's section on release 2.2) was placed and judged at placement with
``make place review LAYOUT=decode_cluster_portrait`` on commit 2144718:
global route on the placed DEF, its congestion map and picture, and the
place stage's timing at SS under the 1.0 GHz constraints from the flow's
own timer. Release 2.1's layout, placed by the same scripts, is beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - derivative
   * - outline, um
     - 158.004 x 105.300
     - 105.300 x 157.950
   * - starting utilization
     - 51.93%
     - 51.95%
   * - placed cells (spares, scan and port buffers, repair)
     - 43,594
     - 43,936
   * - worst slack at SS, ps
     - -78.6
     - -45.6
   * - total negative slack at SS, ps
     - -7,681.6
     - -4,601.4
   * - global route overflow
     - 0
     - 0

The derivative's global route uses 30.1% of the resources: 41% of M2, 54%
of M3, 21% of M4, 33% of M5, 18% of M6 and 11% of M7, with no overflow on
any layer. The worst placed paths run from the return register of the
redirect thread (``u_return.target_thread[3]``) to the valid bits of the
thread table, as in the released layout's placement. The worst slack is
4.6% of the period, within the 5% at which detailed routing may start, so
this floorplan went on to routing (run 33) and no second attempt was made.

.. image:: 32_placement.png
   :width: 300
   :alt: The derivative's placement

.. image:: 32_congestion.png
   :width: 300
   :alt: The derivative's routing congestion at placement, the hottest areas beside the bank columns

The congestion map shows usage, not overflow: the hottest bins lie beside
the bank columns, where the thread table sits at its densest, and along
the south band under the decode slots.

Two faults were found and mended on the way to routing:

- The first spare grid, 11 x 18 um, gave 44 islands (638 cells), because
  the islands are narrower (2.6 um) than the estimate behind it. The grid of
  15 x 18 um from (7.5, 9) um gives 36 islands and 534 cells, the released
  count.
- The scan restitch after the clock tree stopped on ``scan_in[5]``, which
  here reaches its chain's first flop through a slew buffer behind the
  port buffer: the walk counted the buffer's own output among the net's
  loads. It now counts the inputs only. Release 2.1's layout, where every
  chain starts one buffer from its pin, is unchanged byte for byte.

The pictures are ``make review``'s, cut down for this record.
