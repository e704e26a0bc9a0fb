Run 36: both layouts of the mended netlist
===========================================

The bank order and the selection at byte 14 (commits 95d3132, 881acbb and
1ecf336) laid out on both outlines by the unchanged flow, from one
synthesis, with the route stage's changes of commits cfad9cc and 546da87.
Cell areas include the spares and the hold buffers. Slacks are setup at SS
under the 1.0 GHz constraints, from the flow's own timer unless marked.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area with the SRAMs (um2)
     - after scan swap (um2, no SRAMs)
   * - release 2.2 (5388da8)
     - 38,845
     - 7,020
     - 8,210.5
     - 5,970.1
   * - first mend (881acbb)
     - 39,131
     - 7,000
     - 8,244.8
     -
   * - final mend (1ecf336)
     - 39,015
     - 7,000
     - 8,224.6
     - 5,982.7

The mend adds 32 flags to the thread table and a bit to each slot stage,
and the decode slot loses its 16-bit register of the FIRST read's top
halfword, which now stays in the RD to DEC register. The net cost is 12.6
um2 after the scan swap.

Derivative
----------

On the first mend the global route overflowed by one track of M3 at four
gcells in the channel between banks 4 and 6, with free tracks in all (5
gcells before repair, 4 after), and the route stage stopped. Its congestion
report had never been written, because the report's name was passed in
braces (fixed in cfad9cc). A region cut of 10% on M3 over the channel made
it worse (51 and 57 gcells), since a region's cut adds to the layer's. The
derivative's layout file now keeps 15% of M3 back instead of 20%. On the
final mend it routed with 1 gcell over before repair and none after, no
router violation, setup +79.2 ps extracted, and 6,703.6 um2 of cells (778
hold buffers), 18.7 um2 above release 2.2's.

Released layout
---------------

The released layout stayed within its routing but not within its area
limit of 6,733.9 um2:

.. list-table::
   :header-rows: 1

   * - netlist, placement
     - global route, before repair
     - extracted setup
     - cell area (um2)
   * - release 2.2
     - +5.9 ps
     - +42.7 ps
     - 6,690.4
   * - first mend
     - -21.3 ps
     - +42.6 ps
     - 6,796.5
   * - final mend
     - -132.4 ps
     - +32.4 ps
     - 6,780.3

Stage by stage the final mend adds 12.6 um2 at synthesis, and its route
stage's repair 119.8 um2 against release 2.2's 31.4. The worst path at
global route runs from the fill channel's count through the bank pick to
the address of bank 3, with 120 ps on one gate driving 37 fF:

::

    10   37.3  179.4  120.4  967.7 v _08635_/Y (OA21x2_ASAP7_75t_L)
     ...
                            1240.0   data arrival time
                            -132.4   slack (VIOLATED)

The units' placed centres show why. Release 2.2 put the decode slots just
east of the bank array (x 74 um) and the selection at (83, 72) um. On the
final mend the placer put the thread table north of the read stage, and the
decode slots (x 108 um) and the selection (107, 45) um some 35 um further
east, so the bank addresses and the read data cross that distance.

What was tried on that layout, each judged at global route:

- The same netlist with each half of the mend alone: the bank order alone
  and the byte-14 selection alone both placed the read stage by the array,
  with a sum of setup deficits below the 45 ps margin of 16,789 ps and
  33,950 ps over the endpoints, against 35,145 ps for release 2.2 and
  49,817 ps for the first mend.
- A region of 24.5 um east of the array for the selection and the decode
  slots: the thread table moved out and the channel overflowed at 16,430
  gcells. With the decode slots alone in the region the thread table's
  deficit rose to 103,982 ps. Regions were dropped.
- The placer's own area recovery beyond the target (a tool setting): setup
  at global route fell to -199.6 ps, -67.6 ps after repair, and the
  derivative overflowed. Dropped.
- A setup margin of 35 ps instead of 45 ps on the route stage's repair:
  26 um2 less, with setup at -10.1 ps after repair. Not adopted, since
  the margin covers the extraction and sign-off correlation.
- Four draws of the placer's random start (a tool setting): deficits of
  94,429 (the flow's own draw), 56,309, 18,994 and 80,417 ps. The best
  draw, taken to the end, gave 6,748.0 um2 and +54.9 ps extracted, still
  above the limit. A draw is no fix of the cause, so the flow keeps its
  own.

The released layout of release 2.3 is therefore the flow's own placement
of the final mend, 46.4 um2 (0.7%) above the area limit. Every other
target holds (run 37). The limit is listed as missed in the README.

Not run: draws or settings beyond those listed, and a functional ECO of the
mend on release 2.2's routed database, which would have kept its placement.
