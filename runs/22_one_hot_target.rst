Run 22: redirect target decoded at the input register (not taken)
===================================================================

Cause. In the first row of run 21 the thread table's 51 failing endpoints
all start at ``target_thread``, the registered thread number of a redirect.
The path decodes the five bits (OR2, INV, AND2 and two rebuffers, about
130 ps), muxes the old window out of 32 threads, and its register sits
behind the redirect clock gate, whose branch reaches it 47 ps after the
capturing registers' clock.

Change. ``runs/22_one_hot_target.patch`` decodes the thread at the return
input's register: a 32-bit one-hot ``target_select``, zero without a
redirect, on the free clock (the PC stays behind the gate). The thread
table's old-window mux becomes an AND-OR over the one-hot bits,
``redirect_here`` and the fill check's hold read one bit each, and the
registered ``redirect`` goes, since the one-hot bits carry it. 27 flops
more.

Lockstep. The changed RTL ran beside release 1.3's (``make lockstep`` in a
copy with the patch, Verilator seeds 0 to 99 and simulator seeds 0 to 19,
every run): 1,440 of 1,440 passed with every output equal in every half
cycle (``runs/22_lockstep_one_hot.tsv``). Four fault patches that touched
the changed lines had to be remade for it.

Judged on a routed, hold-repaired build (t1), since the change also moves
the register's clock arrival. Sign-off ``--only slack`` at 1.0 GHz, against
build a0 of run 21:

.. list-table::
   :header-rows: 1

   * - figure
     - a0 (release 1.3's RTL)
     - t1 (one-hot target)
   * - thread table, worst register path at SS
     - +92.7 ps
     - +108.9 ps
   * - fill inputs at SS
     - +63.7 ps
     - +23.0 ps
   * - setup at SS (worst)
     - +63.7 ps
     - +23.0 ps
   * - hold at FF
     - +8.3 ps
     - +7.0 ps
   * - setup at SS, the flow's extraction
     - +49.1 ps
     - +10.5 ps
   * - hold buffers
     - 1,608
     - 1,876

The change gained 16 ps on the class it aimed at, which a0 had already
closed by synthesis at 1.0 ns, and did nothing for the limiting class. The
t1 build placed 268 more hold buffers, most of them in the fill inputs'
pin register, and its fill input path lost 41 ps to them
(``runs/22_classes_one_hot.txt``). That loss comes from hold repair of
the input contract, not from the RTL change, but with a0 meeting every class
the change has no report behind it, so it was not taken. Release 2.0 keeps
release 1.3's RTL.
