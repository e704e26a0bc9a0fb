Run 21: baseline at 1.0 GHz
===========================

Release 2.0 must close the block at 1.0 GHz (1.000 ns core clock, 2.000 ns
register clock, the 1.0 GHz budgets of ``constraints/func_1g.sdc``) and
still sign off at 900 MHz on the same layout. This run gives the two rows
that the work starts from.

Release 1.3's layout at 1.0 GHz
-------------------------------

The routed layout of release 1.3 (the ECO's database and SS, TT and FF
parasitics of its sign-off run) was timed at the 1.0 GHz constraints, STA
only, both modes, setup and hold at each corner, one corner a session
(``make timing-classes CLASSES_SIGNOFF_DIR=build/signoff_eco``). Every
endpoint is classed as the timing excerpts class it, register paths by the
unit of the capturing register. The full table is
``runs/21_classes_release_1_3.txt``. Only setup at SS fails:

.. list-table::
   :header-rows: 1

   * - class (func, setup at SS)
     - worst slack
     - failing endpoints
     - total negative slack
   * - register to register, thread table
     - -14.6 ps
     - 51
     - -215.9 ps
   * - register to register, thread select
     - -6.6 ps
     - 1
     - -6.6 ps
   * - into the SRAMs
     - -9.3 ps
     - 1
     - -9.3 ps
   * - register to register, decode slots / fill port
     - +0.6 / +0.1 ps
     - 0
     - 
   * - fill inputs at 550 ps
     - +71.4 ps
     - 0
     - 
   * - return inputs at 405 ps, issue outputs at 355 ps
     - +333.8 / +405.8 ps
     - 0
     - 

Shift mode, TT and FF meet everywhere, and hold is unchanged from release
1.3 (+7.7 ps at FF in ``func``). The failing paths are the ones the plan
expected:

- Thread table: from the registered redirect target (``target_thread``,
  behind the redirect clock gate, launched 47 ps after the capturing
  registers' clock) through the thread mux of the old window, the keep test
  and the window's valid bits, 24 levels.
- Into the SRAMs: from the line channel's count through the claim of the
  head line, the bank pick and the address mux, with a 61 ps hold buffer on
  ``addr_in[4]`` in the setup path.

Release 1.3's RTL built at 1.0 GHz
----------------------------------

The second row is release 1.3's RTL as it is (``rtl/`` of 58cf428), synthesized
and laid out with the flow closing at the 1.0 GHz constraints, through
routing and the three hold ECO rounds (build a0, the tree of commit d59d257, 2 min 33 s
from synthesis to GDS at 4 threads). Synthesis estimated the clock met with
4 ps to spare. Sign-off's timing (``--only slack,electrical`` of each
configuration on build a0):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 at 1.0 GHz (STA)
     - a0 at 1.0 GHz
     - a0 at 900 MHz
   * - setup at SS (sign-off)
     - -14.6 ps
     - +63.7 ps
     - +114.7 ps
   * - hold at FF (sign-off)
     - +7.7 ps
     - +8.3 ps
     - +8.3 ps
   * - setup at SS, the flow's own extraction
     - 
     - +49.1 ps
     - 
   * - hold buffers
     - 1,613
     - 1,608
     - 
   * - standard-cell area, spares included
     - 6,660.9 um2
     - 6,786.6 um2
     - 

Every class meets at a0 (``runs/21_classes_rtl_1_3_at_1g.txt``). The
resynthesized thread table and thread select paths read +92.7 and +89.5 ps
and the SRAM addresses +105.3 ps. The worst path is now a fill input,
``fill_valid`` into the line channel's pin register (+63.7 ps): five hold
buffers (110 ps) sit on the register's D pin, behind the enable mux, so the
setup path from ``fill_valid`` carries the padding that the data inputs
need for their hold requirement against release 1.1's views.

So the RTL as it stands closes at 1.0 GHz once synthesis aims at 1.0 ns.
The failing classes of the first row were the price of a netlist that was
synthesized and repaired for 1.111 ns, not a structural limit.

What the row leaves open
------------------------

- The hold contract of the inputs: a build of the same netlist with the
  port arcs of release 1.2 (one figure a pin and corner) was compared with
  release 1.1's views, and the input hold requirement grew by up to
  +11.96 ps at SS (``fill_valid``), +4.93 ps at TT and +1.07 ps at FF.
  Run 23 holds the inputs per edge and over the views' slews.
- The spares: the islands keep release 1.2's composition.
