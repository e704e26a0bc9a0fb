Decode cluster interface
========================

The decode cluster ``decode_cluster`` takes instruction lines from the
instruction memory fabric on its west edge, holds the code of ``THREADS``
hardware threads (32 as built), and issues up to four decoded RV32IMC
operations a cycle to the execution cluster on its east edge. Software
enables threads and sets their start addresses through an AXI4-Lite slave on
the south edge. This note gives everything that is seen at the ports and
registers, and is the reference for the testbench and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - 1.0 GHz (1.000 ns) in the faster grade, 900 MHz (1.111 ns) in the
       other. Clocks every port except ``axi_*``.
   * - ``reg_clk``
     - in
     - Half of ``core_clk``, 500 MHz (2.000 ns) or 450 MHz (2.222 ns),
       divided from ``core_clk`` outside the block. Its
       rising edge coincides with every second rising edge of ``core_clk``
       at the pins, within 20 ps. Clocks the ``axi_*`` ports.
   * - ``core_rst_n``
     - in
     - Core domain reset, active low, asynchronous to both clocks.
   * - ``reg_rst_n``
     - in
     - Register domain reset, active low, asynchronous to both clocks.
   * - ``test_mode``
     - in
     - 0 in functional operation. 1 selects the reset pins in place of the
       synchronized resets and enables the scan test enable of clock gates.
   * - ``scan_en``
     - in
     - Scan shift enable. Must be 0 when ``test_mode`` is 0.
   * - ``scan_in[10:0]``
     - in
     - Scan chain inputs. Chains 0 to 8 are on ``core_clk``, chains 9 and 10
       on ``reg_clk``.
   * - ``scan_out[10:0]``
     - out
     - Scan chain outputs. Driven low in functional RTL, connected by scan
       stitching.

Each reset pin passes a two-flop synchronizer in its own domain, with no
asynchronous clear, so both assertion and release are synchronous. A reset
must be held low for at least four rising edges of its clock with the clock
running. The logic of a domain is in reset from the second rising edge after
its pin is sampled low until the second rising edge after it is sampled high.
In the descriptions below, "in reset" means this synchronized reset.

Fill line channel (west)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``fill_valid``
     - in
     - 1
     - A line is offered.
   * - ``fill_ready``
     - out
     - 1
     - The block takes the line in a cycle where both are high.
   * - ``fill_thread``
     - in
     - 5
     - Thread that requested the line.
   * - ``fill_addr``
     - in
     - 28
     - Line address, byte address bits [31:4].
   * - ``fill_data``
     - in
     - 128
     - The line. Byte i of the line is ``fill_data[8i+7:8i]``.

The fabric returns exactly one line for each request that the block made, with
the request's thread and address, in any order and after any delay. It sends
no line that was not requested. ``fill_valid`` may rise at any time and, once
high, holds with stable payload until the transfer. ``fill_ready`` is a
register output. It may fall while ``fill_valid`` is low or high.

Fill request channel (west)
---------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``fill_req_valid``
     - out
     - 1
     - A request is offered. Holds with stable payload until the transfer.
   * - ``fill_req_ready``
     - in
     - 1
     - The fabric takes the request in a cycle where both are high.
   * - ``fill_req_thread``
     - out
     - 5
     - Requesting thread.
   * - ``fill_req_addr``
     - out
     - 28
     - Line address, bits [31:4].

Every request is a line of its thread's window when the block makes it (see
Buffering below). At most three made requests are in the block at once, the
offered one included, so a request can be offered after its window has
moved; its line is then dropped unless it lies in the window. A FENCE.I or a
start waits for every request made before it. One request is transferred in each cycle where ``fill_req_valid`` and
``fill_req_ready`` are high, and ``fill_req_ready`` may be held high.

Issue (east)
------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``issue_valid``
     - out
     - 4
     - Lane i carries an operation. Valid lanes are always the lowest ones
       (0000, 0001, 0011, 0111, 1111).
   * - ``issue_op``
     - out
     - 400
     - Lane i is ``issue_op[100i+99:100i]``, in the format below.

There is no ready. Each valid lane spends one credit, and the execution
cluster must take every operation.

Operation format (one lane, 100 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - [99:95]
     - ``thread``
     - Thread number.
   * - [94:92]
     - ``path``
     - The thread's path count when the operation was selected.
   * - [91:61]
     - ``pc``
     - Byte address bits [31:1] of the instruction.
   * - [60]
     - ``rvc``
     - 1 for a 16-bit instruction, 0 for a 32-bit one.
   * - [59]
     - ``illegal``
     - The instruction is not a legal RV32IMC instruction of the list below.
   * - [58:55]
     - ``class``
     - Operation class (table below).
   * - [54:52]
     - ``funct3``
     - Bits [14:12] of the 32-bit instruction.
   * - [51]
     - ``alt``
     - Bit [30] of the 32-bit instruction.
   * - [50:46]
     - ``rd``
     - Bits [11:7] of the 32-bit instruction.
   * - [45:41]
     - ``rs1``
     - Bits [19:15] of the 32-bit instruction.
   * - [40:36]
     - ``rs2``
     - Bits [24:20] of the 32-bit instruction.
   * - [35:4]
     - ``imm``
     - Immediate, by class (table below).
   * - [3]
     - ``rd_we``
     - The operation writes ``rd``.
   * - [2]
     - ``rs1_used``
     - The operation reads ``rs1``.
   * - [1]
     - ``rs2_used``
     - The operation reads ``rs2``.
   * - [0]
     - ``wait``
     - The thread waits for a redirect after this operation.

"The 32-bit instruction" is the instruction itself, or for a 16-bit
instruction its expansion as given in the RISC-V unprivileged specification,
chapter "C" Standard Extension for Compressed Instructions (each compressed
instruction expands to exactly one 32-bit instruction there). For an illegal
instruction every field from ``class`` to ``rs2_used`` is zero, and ``illegal``
and ``wait`` are 1.

.. list-table::
   :header-rows: 1

   * - class
     - name
     - legal 32-bit encodings
     - imm
     - rd_we
     - rs1_used
     - rs2_used
     - wait
   * - 0
     - LUI
     - opcode 0110111
     - U
     - 1
     - 0
     - 0
     - 0
   * - 1
     - AUIPC
     - opcode 0010111
     - U
     - 1
     - 0
     - 0
     - 0
   * - 2
     - JAL
     - opcode 1101111
     - J
     - 1
     - 0
     - 0
     - 1
   * - 3
     - JALR
     - opcode 1100111, funct3 000
     - I
     - 1
     - 1
     - 0
     - 1
   * - 4
     - BRANCH
     - opcode 1100011, funct3 not 010 or 011
     - B
     - 0
     - 1
     - 1
     - 1
   * - 5
     - LOAD
     - opcode 0000011, funct3 000, 001, 010, 100 or 101
     - I
     - 1
     - 1
     - 0
     - 0
   * - 6
     - STORE
     - opcode 0100011, funct3 000, 001 or 010
     - S
     - 0
     - 1
     - 1
     - 0
   * - 7
     - OPIMM
     - opcode 0010011; funct3 001 needs bits [31:25] = 0000000; funct3 101
       needs bits [31:25] = 0000000 or 0100000
     - I
     - 1
     - 1
     - 0
     - 0
   * - 8
     - OP
     - opcode 0110011 with bits [31:25] = 0000000, or 0100000 with funct3 000
       or 101
     - 0
     - 1
     - 1
     - 1
     - 0
   * - 9
     - MULDIV
     - opcode 0110011 with bits [31:25] = 0000001
     - 0
     - 1
     - 1
     - 1
     - 0
   * - 10
     - FENCE
     - opcode 0001111, funct3 000
     - I
     - 0
     - 0
     - 0
     - 0
   * - 11
     - FENCEI
     - opcode 0001111, funct3 001
     - I
     - 0
     - 0
     - 0
     - 1
   * - 12
     - ECALL
     - exactly 0x00000073
     - I
     - 0
     - 0
     - 0
     - 1
   * - 13
     - EBREAK
     - exactly 0x00100073
     - I
     - 0
     - 0
     - 0
     - 1
   * - 14
     - MRET
     - exactly 0x30200073
     - I
     - 0
     - 0
     - 0
     - 1
   * - 15
     - CSR
     - opcode 1110011, funct3 001, 010, 011, 101, 110 or 111
     - Z
     - 1
     - 1 if funct3[2] = 0
     - 0
     - 0

Immediates are those of the RISC-V base formats, sign-extended to 32 bits: I
is bits [31:20], S is {[31:25], [11:7]}, B is {[31], [7], [30:25], [11:8], 0},
U is {[31:12], 12 zeros}, J is {[31], [19:12], [20], [30:21], 0}. Z is bits
[31:20] zero-extended. Every other 32-bit encoding is illegal, among them
opcodes not listed, WFI and every other SYSTEM encoding with funct3 000 or 100,
and any word whose bits [1:0] are not 11 but that is not a legal compressed
instruction.

A 16-bit instruction is one whose bits [1:0] are not 11. It is illegal when it
is all zeros, when it is reserved in RV32C (C.ADDI4SPN with a zero immediate,
funct3 100 in quadrant 0, C.LWSP with rd = 0, C.JR with rs1 = 0, C.ADDI16SP
with a zero immediate, C.LUI with a zero immediate for any rd, funct6 100111
in quadrant 1), when it is an RV32C
floating-point or RV64 encoding (C.FLD, C.FSD, C.FLW, C.FSW, C.FLDSP, C.FSDSP,
C.FLWSP, C.FSWSP), or when it is C.SLLI, C.SRLI or C.SRAI with shamt[5] = 1.
Every other 16-bit encoding, hints included, is legal and is described by its
expansion. An illegal 16-bit instruction has ``rvc`` = 1 and advances PC by 2
bytes. FENCE checks only funct3, so any fm, pred and succ bits are legal.

Return bus (east)
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``stall_mask``
     - in
     - 32
     - Bit t asserted: thread t must not be selected.
   * - ``redirect_valid``
     - in
     - 1
     - A redirect is present in this cycle.
   * - ``redirect_thread``
     - in
     - 5
     - Thread of the redirect.
   * - ``redirect_pc``
     - in
     - 31
     - New fetch address, byte address bits [31:1].
   * - ``credit_return``
     - in
     - 3
     - Number of credits returned in this cycle, 0 to 4.

All return inputs are sampled on every rising edge of ``core_clk`` into the
input register. They are ignored while the core domain is in reset. Bits of
``stall_mask`` for threads at or above ``THREADS`` are ignored, and so is a
redirect for such a thread.

Execution cluster obligations
-----------------------------

- It is reset with the core domain, and then holds no credit. After reset the
  block holds ``CREDITS`` credits (32). The execution cluster returns each
  credit once, through ``credit_return``, after it has taken the operation.
  The block never has more operations issued and not returned than
  ``CREDITS``.
- It keeps a three-bit path count for each thread, zero after reset, and adds
  one (modulo 8) for every redirect that it sends for that thread. An operation
  whose ``path`` differs from the thread's count is dead. The execution cluster
  drops it, executes nothing of it, and sends no redirect for it.
- For every live operation with ``wait`` = 1 it sends exactly one redirect for
  that thread, taken or not (the target is the fall-through address of a branch
  not taken). It may also send a redirect for any thread at any other time,
  for a trap or an interrupt. It sends at most one redirect a cycle.
- Once it raises a thread's stall bit, it must take at most one more live
  operation of that thread, which the block may already have selected.

Threads
-------

A thread is enabled by its bit in ``ENABLE``. When the bit rises, the thread
starts at its ``START`` address with an empty buffer. When it falls, the thread
is no longer selected, and an operation already selected still issues. A
write to ``ENABLE`` or ``START`` is performed on the edge that raises its
``axi_bvalid``. A thread whose ``ENABLE`` bit falls can still be selected in
the core cycle after that edge, and not later.

Each thread has a fetch address (PC), a path count and a wait flag. After the
thread is selected, its next operation is the instruction at PC, which is then
advanced by 2 or 4 bytes on the edge before the operation reaches the issue
pins. An operation with ``wait`` = 1 stops the thread until a redirect arrives.

A redirect for thread t, sampled in the input register in cycle c:

- adds one to t's path count, in every state of the thread, enabled or not;
- replaces t's PC with ``redirect_pc`` and clears its wait flag, unless t has a
  start pending (see below), in which case only the path count changes;
- keeps t from being selected in cycle c, the cycle in which it is in the input
  register, and wins over any update from an operation of t selected before it
  that lands on the same edge.

Every operation selected before the redirect still issues, carrying the old
path count, and is dead. A thread has at most one live operation between
selection and issue.

A rising ``ENABLE`` bit sets a start pending for the thread. The start takes
place once the thread has no live operation between selection and issue, owes no
redirect (its last live ``wait`` operation has had its redirect), and has no
line request outstanding. The thread's PC is then loaded from ``START``, its
buffer is emptied, and it runs again. Its path count does not change. A
falling bit during a start pending cancels the start.

FENCE.I (an operation of class FENCEI, live) stops the thread's line requests
and its selection from the cycle its decode is complete. Once its redirect has
arrived and every line that the thread requested before has been written or
dropped, the buffer is emptied, the redirect's target becomes PC, and the
thread runs again. Code stored before the FENCE.I is therefore seen at every
address after it.

A FENCE.I that was live until a redirect of its thread that is on the pins in
the cycle in which the FENCE.I reaches the issue pins, or in the cycle
before, is dead, but its decode has already stopped the thread. It then acts
as a live FENCE.I whose redirect is that one: the thread waits for the lines
it requested before, and the window restarts at the redirect's target. Any
other dead FENCE.I has no effect.

Stall: a stall bit that is high on the pins in cycle c keeps its thread from
being selected from cycle c+1 until the cycle after the bit is seen low. At
most one live operation of the thread, selected in cycle c or earlier,
reaches the issue pins after cycle c.

Selection takes up to four threads a cycle, each from a different bank, where
thread t lies in bank t mod 8. Banks with a thread that can be selected are
taken in rotating order (0 to 7, then 0 again), starting with the bank after
the last one selected, up to the free decode slots and the credits. After a
core reset bank 0 comes first. The threads of bank b take turns in the order
b, b+8, b+16, b+24 and b again. When a bank is selected, it takes the first
thread after its last selected one that can be selected in that cycle. Only a
selection moves a bank's turn, and after a core reset thread b comes first.

A thread can be selected when it is enabled and has started, waits for no
redirect or FENCE.I, has no live operation between selection and issue, has
its next instruction buffered, and neither its stall bit nor a redirect of it is
in the input register. The instruction counts as buffered when the line of
its PC is buffered, or, when the previous word supplied its first halfword,
when that halfword is a 16-bit instruction or the line of the next word is
buffered. An instruction read in two cycles (a 16-bit or 32-bit one at
PC[2:1] = 3 after a redirect or start) also needs its bank to have no fill write announced.

The second read of such an instruction at byte 14 of a line takes the next
line. If the write of that line had not completed by the end of cycle s-2,
where s is the cycle of the selection, and the instruction is 32 bits long,
the selection gives no operation. The thread keeps its PC, with the
first halfword held as if the previous word had supplied it, and waits for the
next line. The selection's credit returns to the pool for selections from
cycle s+5, and the selection takes the thread's turn in its bank, and counts
as the last one selected in the order between banks, like any other.

Buffering and throughput
------------------------

Each thread buffers a window of 16 consecutive lines (256 bytes) around its
PC, in its bank (thread mod 8). A thread requests the lines ahead of its PC in
ascending order, at most 8 lines ahead of the line that holds PC, and never has
more than 15 requests outstanding. A line is written into the bank and marked
buffered only if it lies in the thread's window as the window stands after the
edge on which the write completes; otherwise it is dropped. A redirect whose
target lies in the part of the window that has been requested keeps the
window, so a loop whose closing branch's next address lies at most 7 lines
above the loop's first line is fetched once. Any other redirect,
a start and a FENCE.I empty the window and restart it at the new PC.

The window starts at its base line, and the next line is the one it requests
next. The lines from the base up to the next line are the requested part.

- A restart sets the base and the next line to the line of the new PC.
- The thread can request the next line only when that line lies at most 8
  lines above the PC line and less than 16 lines above the base. The next line
  then moves up by one.
- When the PC moves into the following line, the base moves up by one line if
  the PC line was 7 or more lines above it. The next line moves up to the new
  PC line if it lay below it, as it does when lines that arrived before they
  were requested carry the PC past the requested part.
- A redirect that keeps the window leaves the base and the next line where
  they are, except that a target in the last line of the window moves the
  base up by one line.

A line taken from the fill channel in cycle c is written in two cycles, low
word first, and its write completes on the edge at the end of cycle c+3 at the
earliest. A line outside the window is dropped instead, on the edge at the end
of cycle c+2 at the earliest. Either happens by the end of cycle c+5, one
cycle later for each cycle in which a redirect of the thread of the line, or
of a line ahead of it in the channel, is in the input register.

The following figures hold with no contention for banks or credits:

- A redirect on the pins in cycle 0 whose target instruction lies wholly in
  buffered lines reaches the issue pins in cycle 6, or in cycle 7 when the target is at byte
  offset 6 of an 8-byte word (PC[2:1] = 3) and the previous word did not
  supply the first halfword. A 16-bit instruction at byte 14 of a line needs
  only its own line.
- A thread can be selected at most once every four cycles, except that a
  redirect on the pins in cycle c lets it be selected again from cycle c+2,
  while its older operation, now dead, is still in flight. A thread of
  straight-line code with every line buffered issues one operation every four
  cycles.
- A credit spent by selection in cycle s reaches the issue pins in s+4. A
  credit returned on the pins in cycle c can be spent by a selection in cycle
  c+1. With 32 credits and the execution cluster returning each credit two
  cycles after the operation reaches the pins, four operations a cycle can be
  sustained.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - A fill write and a read of one bank
     - A fill write holds the bank for two cycles, announced one cycle ahead,
       and no read is selected on it then. The read waits. A line is never
       read while it is being written.
   * - Two fills for one bank
     - Written one after the other, in arrival order.
   * - Two lines for one thread and one address
     - Both are written if both lie in the window. The content is the same.
   * - A redirect and a selection of the same thread on one edge
     - The thread is not selected in the cycle its redirect is in the input
       register.
   * - A redirect and the PC update of an operation of the same thread on one
       edge
     - The redirect wins. The update of an older operation is ignored.
   * - A redirect and a fill completion of the same thread on one edge
     - The line is checked against the window that the redirect leaves.
   * - A stall bit and a selection of the same thread
     - A stall bit in the input register blocks the selection in that cycle.
   * - A redirect for a thread that is disabled or has a start pending
     - The path count advances, the target is discarded for a start pending,
       and taken as PC otherwise.
   * - An ``ENABLE`` write while the thread runs or owes a redirect
     - Rising: start pending, as above. Falling: selection stops, an
       operation in flight still issues, and a redirect still counts.
   * - FENCE.I with fills outstanding
     - The thread waits for them, as above.
   * - Credits exhausted
     - Selection stops until credits return. Returned credits may be spent in
       the next cycle.
   * - AXI4-Lite write and read of one register
     - A write is performed only after every read whose AR handshake
       completed before or in the same cycle as the write's last handshake
       (AW or W), so such a read returns the value before the write. A read
       whose AR handshake completes later returns either value until
       ``axi_bvalid`` of the write has been raised, and the value after the
       write from then on.
   * - AXI4-Lite write on AW and W in different cycles
     - The write is performed when both have arrived, in arrival order of the
       pairs.

Registers (AXI4-Lite, south)
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid``,
       ``axi_rready``
     - in
     - 1
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``,
       ``axi_rvalid``
     - out
     - 1
   * - ``axi_awaddr``, ``axi_araddr``
     - in
     - 12
   * - ``axi_wdata``
     - in
     - 32
   * - ``axi_wstrb``
     - in
     - 4
   * - ``axi_bresp``, ``axi_rresp``
     - out
     - 2
   * - ``axi_rdata``
     - out
     - 32

The slave follows the AXI4-Lite protocol. Address bits [1:0] are ignored.
Protection signals are not used. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are register outputs. ``axi_bvalid`` and ``axi_rvalid`` hold
with stable payload until their ready. One write response follows each
write, and one read response each read, in order.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ENABLE``
     - RW
     - 0
     - Bit t enables thread t. Bits at or above ``THREADS`` read 0.
   * - 0x004
     - ``RUNNING``
     - RO
     - 0
     - Bit t: thread t is enabled in the core, has started and has no start
       pending. 0 while the core domain is in reset. Bits at or above
       ``THREADS`` read 0.
   * - 0x008
     - ``CREDITS``
     - RO
     - 32
     - Credits held by the block in bits [5:0]. 0 while the core domain is in
       reset. Bits [31:6] read 0.
   * - 0x080 + 4t, t below ``THREADS``
     - ``START[t]``
     - RW
     - 0
     - Start address of thread t, bits [31:1]. Bit 0 reads 0.

Byte strobes apply to RW registers. Every other offset, and a write to a RO
register, gives ``SLVERR`` (2'b10) and changes nothing, and such a read
returns 0. All other accesses give ``OKAY``.

Resets of one domain
--------------------

A core reset alone empties every thread and the pipeline, holds
``fill_ready``, ``fill_req_valid`` and ``issue_valid`` low, ignores the return
bus and sets the credits back to 32. The registers keep their values. When
the reset ends, every enabled thread starts from its ``START`` address with
path count 0. The execution cluster and the instruction memory fabric must be
reset with the core domain, so that no credit, redirect or line from before the
reset arrives after it.

A register reset alone clears ``ENABLE`` and every ``START``, and holds
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` low. Running threads stop as on a falling enable. The core
domain goes on, so operations already selected still issue, and redirects and
credits are still counted.

No port accepts a transfer while the logic behind it is in reset. The ready
outputs rise on the first edge after the reset ends, so an access that is
waiting then is taken in the next cycle.

Port drivers and loads
----------------------

The constraints drive every input with ``BUFx4_ASAP7_75t_R`` and load every
output with 4 fF, which is a short wire and the input pin register of a
neighbouring block in the same cluster. The clock pins are driven by the
same buffer, as the chip clock tree ends in it.
