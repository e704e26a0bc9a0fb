Run 02: shorter redirect and select paths
=========================================

Run 01 missed by up to 107 ps once the flow had settled (70 ps in its first
reading), on the redirect keep decision in the thread table and on the bank
rank of the select stage. The RTL change of commit 4981ab1 rebuilt both
without moving any register: the keep test compares the upper line bits of
the target with the PC line, one more and one less, and works on the low bits
with a 7-bit sum, and the bank ranks are saturating thermometer counts. The
old and new RTL were run in lockstep over 24 seeds with no mismatch, and the
new netlist was proved equal to the old RTL.

.. list-table::
   :header-rows: 1

   * - path group (endpoints)
     - before
     - after
   * - eligible_flag (32)
     - -60.7 ps, 31 failing
     - +41.5 ps
   * - valid bits (512)
     - -106.9 ps, 512 failing
     - +9.7 ps
   * - control_pc (124)
     - -79.0 ps, 95 failing
     - -18.4 ps, 8 failing
   * - whole design WNS / TNS
     - -106.9 ps / -45.3 ns
     - -18.4 ps / -0.10 ns
   * - synthesized / placed cells
     - 40,503 / 40,957
     - 38,944 / 42,264

Both columns were placed with the same scripts on the same day, ideal clocks,
SS, no timing repair after placement. The remaining miss starts at the fill
port's line channel head and runs through the bank claim into the bank rank
and the slot assignment mux.
