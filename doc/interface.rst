..
   ============================================================
   interface.rst
   Ports, formats and registers of both levels
   ============================================================

=======================================
Merge Engine Cluster: Interface
=======================================

1 Conventions
=============

Every port of both levels is synchronous to the rising edge of ``clk``,
except the AXI4-Lite ports of ``merge_top``, which are synchronous to the
rising edge of ``clk_reg_out``. Every valid/ready port follows the usual
rule: a transfer happens in a cycle in which both valid and ready are high,
a sender never withdraws valid or changes its payload before the transfer,
and ready may depend on valid. All resets are synchronous and active low.

Addresses on the read and write ports are in 64-byte units (34 bits, a
1 TB space). A 64-byte unit is carried as two 256-bit beats. Beat 0 holds
bytes 0 to 31 and beat 1 bytes 32 to 63. Within a beat, the 64-bit word at
byte offset 8k lies on bits 64k+63 to 64k. Words are little-endian.

``FAN_IN`` is the merge fan-in, 4 in this build. ``JOB_DEPTH`` is the
smaller of 4 and ``32 / FAN_IN`` rounded down, 4 in this build, and is the
number of jobs that an engine holds at one time.

2 Data formats
==============

2.1 Block
---------

A run is a sequence of blocks of up to 128 keys. Keys are unsigned 64-bit
values and never decrease within a run. Each block starts on a 64-bit word
and holds three header words followed by the packed deltas.

The header words are listed in the table below.

==== ========= ==============================================================
Word Bits      Content
==== ========= ==============================================================
0    63:0      first key of the block
1    63:0      minimum delta ``m`` of the block (0 for a block of one key)
2    7:0       width ``w0`` of miniblock 0, 0 to 64
2    15:8      width ``w1`` of miniblock 1
2    23:16     width ``w2`` of miniblock 2
2    31:24     width ``w3`` of miniblock 3
2    38:32     key count of the block less one, 0 to 127
2    39        last block of the run
2    63:40     zero
==== ========= ==============================================================

For key ``i`` of the block (1 to count-1) the stored field is
``key[i] - key[i-1] - m`` in the width of miniblock ``i / 32`` (integer
division), so miniblock 0 holds keys 1 to 31 and miniblock ``j`` holds keys
``32j`` to ``32j+31``. Fields follow each other LSB first from bit 0 of
word 3, and a field may cross a word boundary. Only the count-1 fields of
the block are stored. A width of 0 stores nothing, and every delta of that
miniblock equals ``m``. The widths of miniblocks that hold no key are 0.
All arithmetic is modulo 2^64.

The block ends at the end of its last field, rounded up to a whole word,
and the next block of the run starts on the following word. A block of
``n`` keys at uniform width ``w`` therefore takes ``3 + ceil((n-1)w/64)``
words.

A width above 64 is a format error. The decoder takes such a width as 64
and ends the run at its last block as usual.

The encoder sets ``m`` to the smallest delta of the block and each width to
the bit length of the largest stored field of its miniblock, 0 when every
field of the miniblock is 0. Its output is therefore fully determined by the
keys. The decoder needs neither: any ``m`` and any widths that hold every
field decode correctly.

The run ends with the block whose last flag is set. The encoder writes
zeros after it up to the next 64-byte boundary, and a run always starts on a
64-byte boundary.

2.2 Run descriptor
------------------

A run descriptor is 46 bits and names one whole run.

====== ===================================================================
Bits   Content
====== ===================================================================
33:0   start of the run, in 64-byte units
34     empty run: the lane delivers no key and reads no memory
38:35  lane, 0 to ``FAN_IN``-1
45:39  job tag, chosen by software and returned with the job's result
====== ===================================================================

The output descriptor of a job has the same layout. Bits 33:0 hold the
start of the output run, bits 34 to 38 are zero, and bits 45:39 hold the
job tag. The result carries the output descriptor's tag. The tag of a run
descriptor is ignored.

2.3 Job
-------

A job is one run descriptor for each lane 0 to ``FAN_IN``-1, in any order,
followed by one output descriptor. An unused lane gets an empty descriptor.
The engine merges the job's input runs into one output run, in which a key
from a lower lane comes before an equal key from a higher lane.

The merge is defined as a tree of two-way merges. The lanes of a node are
split into a lower half of ``n / 2`` lanes (integer division) and an upper
half of the rest, down to single lanes. A two-way merge compares the heads
of its two input streams and takes the smaller, the lower input on a tie,
and once one input has ended it passes the other on. The engine does not
check that keys never decrease. Where they do, the output is still defined
by this rule, and every sum and difference is taken modulo 2^64. The output
run is written from its start address with blocks of 128 keys, the last one
possibly shorter, and is padded with zeros to 64 bytes. A job whose input
runs are all empty writes nothing and reports a length and key count of 0.

The result of a job is its tag, the output length in 64-byte units (34
bits) and its key count (40 bits). It is reported only after every write of
the job has been acknowledged.

An engine runs its jobs in the order in which it received them. Its memory
reads for a job may begin while the previous job is still being merged, but
no key of a job is merged before every key of the previous job.

An engine may read up to 1 KB past the padded end of each input run.
Software must place every run so that these reads are harmless. These reads
may be issued after the job's result, until the lane starts its next run.

3 Partition ``merge_engine``
============================

3.1 Ports
---------

Every input of the partition is captured by a register beside its pin, and
every output comes from a register. A ready input also selects the next
value of its port's output register. The table below lists the ports.

===================== ===== ===== ===========================================
Port                  Dir   Width Function
===================== ===== ===== ===========================================
``clk``               in    1     core clock, 1.4 GHz
``rst_n``             in    1     core reset
``desc_valid``        in    1     descriptor beat valid
``desc_ready``        out   1     descriptor beat taken
``desc_last``         in    1     beat is the job's output descriptor
``desc_data``         in    46    run or output descriptor (section 2.2)
``rd_req_valid``      out   1     read request valid
``rd_req_ready``      in    1     read request taken
``rd_req_addr``       out   34    64-byte unit to read
``rd_req_tag``        out   8     bits 7:4 lane, bits 3:0 buffer slot
``rd_rsp_valid``      in    1     read beat valid
``rd_rsp_ready``      out   1     read beat taken
``rd_rsp_data``       in    256   read beat
``rd_rsp_tag``        in    8     tag of the request that the beat answers
``rd_rsp_beat``       in    1     0 for bytes 0 to 31, 1 for bytes 32 to 63
``wr_req_valid``      out   1     write beat valid
``wr_req_ready``      in    1     write beat taken
``wr_req_addr``       out   34    64-byte unit to write, equal on both beats
``wr_req_last``       out   1     0 on beat 0, 1 on beat 1
``wr_req_data``       out   256   write beat
``wr_rsp_valid``      in    1     one 64-byte write acknowledged
``wr_rsp_ready``      out   1     acknowledgement taken
``ctl_done_valid``    out   1     job result valid
``ctl_done_ready``    in    1     job result taken
``ctl_done_tag``      out   7     job tag
``ctl_done_len``      out   34    output length in 64-byte units
``ctl_done_keys``     out   40    output key count
``ctl_busy``          out   1     a job is held, partly received or running
``bist_start``        in    1     one-cycle pulse: start the SRAM self-test
``bist_busy``         out   1     self-test running
``bist_done``         out   1     one-cycle pulse: self-test finished
``bist_pass``         out   1     last self-test passed, held until the next start
``bist_fail_macro``   out   4     first failing macro, 15 when none
``scan_en``           in    1     scan shift enable
``scan_in``           in    8     scan chain inputs
``scan_out``          out   8     scan chain outputs
===================== ===== ===== ===========================================

3.2 Descriptor port
-------------------

Each lane has a queue of ``JOB_DEPTH`` run descriptors, and the engine has
a queue of ``JOB_DEPTH`` output descriptors. A run descriptor is taken when
the queue of the lane that it names has room, and an output descriptor when
the output queue has room. The port also holds up to two beats in a
register stage at the pin, so ``desc_ready`` can stay high for up to two
beats after the queue that the next beat needs has filled. Those beats wait
at the pin, in order, until their queue has room. A lane's entry is freed
when the lane starts that run, and an output entry when the encoder takes
the job's output start, which happens when the job's first merged key or its
end reaches the encoder. The output descriptor closes the job.

``desc_ready`` is low only while the pin stage holds two beats, while the
self-test holds the memories (section 3.6), and in reset.

The dispatcher never sends an engine more than ``JOB_DEPTH`` jobs that have
not reported their result. A job has reported its result in the cycle in
which ``ctl_done_valid`` and ``ctl_done_ready`` are both high, and the next
job's first beat may come in that cycle.

3.3 Read port
-------------

The engine reads each input run in 64-byte requests. A lane's 1 KB buffer
holds 16 slots of 64 bytes, and the tag names the lane and the slot that the
request fills. A lane issues requests for consecutive units of its run, one
for each free slot. Requests of different lanes are interleaved in
round-robin order.

The two beats of one request, and the beats of different requests, may
arrive in any order and interleaved in any way. The engine places each beat
by its tag and beat bit. A beat whose tag names no outstanding request is a
protocol error and its effect is undefined.

The engine counts beats in flight from the cycle in which it issues a
request until each beat leaves the staging buffer for the lane buffer, and
issues a request only while at most 30 beats are counted, so at most 32
beats are in flight. It stages up to 32 beats, so ``rd_rsp_ready`` is high
in every cycle outside reset, and a channel is never held by the engine. It
issues at most one request every two cycles, which matches the two beats of
each answer. After ``rd_req_ready`` has been low, up to three requests may
follow in consecutive cycles.

A request is open at the port from the cycle in which it is taken until its
second beat is taken. Each open request holds at least one counted beat.
When the last of a set of open requests was issued, the others held at most
30 counted beats, so at most 31 requests are open at the port. The table
below gives the bounds that the port keeps under every answer order that
this section allows. They are the contract of the port.

=============================================== =======
Bound at the read port                           Value
=============================================== =======
Beats requested and not yet taken                32
Requests open                                    31
=============================================== =======

The bound is kept in beats, not in requests, because beats are what the
engine stages and what a channel controller buffers. Holding a request open
until both its beats are taken would stop issue whenever a controller
answers the two beats of a request apart, which lowers the merge rate, and
it would need a change to the released engine.

After a run's last block, the lane waits until every request of that run has
been answered before it starts the lane's next run. Responses to the
over-read beyond the run's end are discarded.

The rate target assumes a read latency of at most 140 cycles at the
partition's ports, counted from the cycle in which ``rd_req_valid`` and
``rd_req_ready`` are both high to the cycle in which the last beat of that
request is taken. At 48 bits a key, or less, the engine then merges one key
per cycle.

3.4 Write port
--------------

The output run is written as 64-byte units in address order, two beats a
unit with ``wr_req_last`` on the second. The engine never interleaves the
beats of two units. It counts one acknowledgement for each unit written, in
any order, and ``wr_rsp_ready`` is high in every cycle outside reset. A
job's first unit is written only after every unit of the previous job has
been acknowledged.

3.5 Results and status
----------------------

After a job has written its last unit and received all its
acknowledgements, the engine presents its result on ``ctl_done_*`` until
``ctl_done_ready``. The result is presented at least four cycles after the
job's last acknowledgement is taken. With no earlier result waiting, it
comes four cycles after that acknowledgement, or, when the encoder closes
the job later, at most 113 cycles after the second beat of the job's last
unit is taken. The encoder closes a job with the last field of the job's
last block, and a field of width zero writes no word. When the output ends
on a 64-byte boundary, up to 127 such fields, one a cycle, can follow the
job's last word, so the job can close after its last unit has been written
and acknowledged.

The engine goes on with its next job while a result waits, and holds up to
three results that have not been taken. ``ctl_busy`` rises in the cycle
after a job's first beat is taken and falls in the cycle after the last
result is taken.

3.6 Self-test
-------------

A ``bist_start`` pulse starts a march C- over all ``4 + FAN_IN`` SRAMs.
The pulse is judged on ``ctl_busy`` and ``bist_busy`` as the port shows them
in the cycle of the pulse, and a pulse while either is high there is
ignored. A pulse in the cycle after a pulse that started the test starts no
second test. A descriptor beat taken in the cycle of the pulse or the next
waits for the self-test. The march is

  up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

over every word of every macro, with all data bits at the value shown. Each
macro is compared on every read. The controller steps through 128
addresses in every element, one cycle for each access, so the march takes
1,280 cycles.

For a pulse in cycle P, the march runs from cycle P+2 and is followed by six
cycles in which the last reads are compared, so ``bist_busy`` is high from
cycle P+2 and ``bist_done`` pulses in cycle P+1288, 1,288 cycles after the
pulse. ``bist_busy`` is low from that cycle, and ``bist_pass`` and
``bist_fail_macro`` are valid from it until the next start. The macro
wrappers take the self-test bus through one more register stage and leave
it two cycles after ``bist_busy`` falls, and the descriptor path waits for
that. ``desc_ready`` is therefore low from cycle P+2 until cycle P+1291,
three cycles after ``bist_done``, when the test releases it. The memories'
contents are lost. The macros are numbered as the table below lists.

============================ ============================================
Index                        Macro
============================ ============================================
0                            descriptor queue, 32x46
1 to ``FAN_IN``              buffer of lane 0 to ``FAN_IN`` - 1, 128x64
``FAN_IN`` + 1 and + 2       block stores 0 and 1, 128x64 single-port
``FAN_IN`` + 3               write buffer, 64x64
============================ ============================================

3.7 Reset
---------

``rst_n`` must be held low for at least 16 cycles of ``clk``. It is
registered at the pin and reaches the logic through a pipeline, so it takes
effect at most four cycles after it is first sampled low and ends at most
four cycles after it is first sampled high. From the fourth cycle after
``rst_n`` is sampled low until it ends, every valid and ready output is low,
no transfer is taken on any port, and every queue, counter and state machine
returns to idle. Jobs, staged beats and results held at the time are lost,
and the memories' contents are undefined. A reset sets ``bist_pass`` to 0
and ``bist_fail_macro`` to 15. A transfer offered in the first cycle after
``rst_n`` is sampled high is held by its sender as usual and taken when the
ready rises, which is at most four cycles later. Outstanding reads and
writes of the memory system must be reset with the engine, as the channel
controllers are at the top.

4 Top ``merge_top``
===================

4.1 Ports
---------

The channel ports of both channels, ``ch0_`` and ``ch1_``, are alike. The
table below lists the ports, with ``chN_`` for either channel.

======================== ===== ===== ========================================
Port                     Dir   Width Function
======================== ===== ===== ========================================
``clk``                  in    1     core clock, 1.4 GHz
``rst_n``                in    1     core reset
``clk_reg_out``          out   1     register clock, forwarded
``axi_aresetn``          in    1     register block reset, on ``clk_reg_out``
``axi_awvalid``          in    1     write address valid
``axi_awready``          out   1     write address taken
``axi_awaddr``           in    12    write byte address
``axi_wvalid``           in    1     write data valid
``axi_wready``           out   1     write data taken
``axi_wdata``            in    32    write data
``axi_wstrb``            in    4     write byte strobes
``axi_bvalid``           out   1     write response valid
``axi_bready``           in    1     write response taken
``axi_bresp``            out   2     always OKAY
``axi_arvalid``          in    1     read address valid
``axi_arready``          out   1     read address taken
``axi_araddr``           in    12    read byte address
``axi_rvalid``           out   1     read data valid
``axi_rready``           in    1     read data taken
``axi_rdata``            out   32    read data
``axi_rresp``            out   2     always OKAY
``axi_irq``              out   1     interrupt, active high, level
``chN_rd_req_valid``     out   1     read request valid
``chN_rd_req_ready``     in    1     read request taken
``chN_rd_req_addr``      out   34    64-byte unit to read
``chN_rd_req_tag``       out   11    bits 10:8 engine, bits 7:0 engine tag
``chN_rd_rsp_valid``     in    1     read beat valid
``chN_rd_rsp_ready``     out   1     read beat taken
``chN_rd_rsp_data``      in    256   read beat
``chN_rd_rsp_tag``       in    11    tag of the request
``chN_rd_rsp_beat``      in    1     beat of the unit
``chN_wr_req_valid``     out   1     write beat valid
``chN_wr_req_ready``     in    1     write beat taken
``chN_wr_req_addr``      out   34    64-byte unit to write
``chN_wr_req_last``      out   1     second beat of the unit
``chN_wr_req_data``      out   256   write beat
``chN_wr_req_tag``       out   3     engine
``chN_wr_rsp_valid``     in    1     one unit acknowledged
``chN_wr_rsp_ready``     out   1     acknowledgement taken
``chN_wr_rsp_tag``       in    3     engine of the acknowledged unit
``scan_en``              in    1     scan shift enable
``scan_in``              in    8     scan chain inputs
``scan_out``             out   8     scan chain outputs
======================== ===== ===== ========================================

Every channel-port input is registered at the pin and every output comes
from a register. ``chN_rd_rsp_ready`` and ``chN_wr_rsp_ready`` come from
registers too.

4.2 Channels
------------

Memory is interleaved between the channels on 256 bytes: a 64-byte unit
with address bit 2 clear belongs to channel 0, with bit 2 set to channel 1.
The address on a channel port is the full unit address.

A channel controller may answer read requests in any order and may
interleave the beats of different requests. It returns the tag that it was
given. Write units must be acknowledged once each, with the engine number
that came with them, in any order.

The read requests that are open at a channel port are open at their
engines' ports too, so the six engines' bounds of section 3.3 add up. The
engines place no bound on write units that are not yet acknowledged. A
controller limits them with ``chN_wr_req_ready``, and the engines take every
acknowledgement in the cycle in which it arrives at their ports. The table
below gives the bounds at each channel port. They hold for both channels
together as well.

=============================================== =======
Bound at a channel port                          Value
=============================================== =======
Read requests open                               186
Read beats requested and not yet taken           192
Write units not yet acknowledged                 none
=============================================== =======

The channel controllers are reset with ``rst_n``. When ``rst_n`` is
released, no read response or write acknowledgement may be outstanding.

4.3 Crossbar
------------

Each channel takes requests from the six engines in round-robin order, one
request per turn. The two beats of a write unit go to the channel back to
back, with no beat of another engine between them. When an engine gives the
two beats of a unit in consecutive cycles at its port, the channel port
offers the second beat in the cycle after it takes the first.

Both channels can answer one engine in the same cycle. The engine's port
takes one beat a cycle, and the crossbar takes them in turn, alternating
between the channels while both have beats for that engine. A channel's
response is held back only while the queue of the engine that it addresses
is full, and each such queue drains at one beat a cycle at least every
second cycle, so no engine holds a channel for longer than its own beats
in flight allow (32 beats). The same rules apply to write acknowledgements,
so a channel's response or acknowledgement waits at most 64 cycles for its
ready.

A read request and its answer never pass between engines. The crossbar adds
at most 8 cycles to a read's latency in each direction when no port is
stalled.

4.4 Register map
----------------

All registers are 32 bits wide and word aligned. Reads of an address that
the map does not list return 0, and writes to it are ignored. Every response
is OKAY. Byte strobes are ignored, and every write writes the whole word.
The table below gives the map. In the access column, RO is read-only, RW
read and write, WO write-only (reads return 0) and W1C write one to clear.

==================== ========== ======= ==============================================
Name                 Offset     Acc     Content
==================== ========== ======= ==============================================
``ID``               0x000      RO      0x4D524745
``CONFIG``           0x004      RO      [3:0] ``FAN_IN``, [7:4] engines (6),
                                        [11:8] ``JOB_DEPTH``
``STATUS``           0x008      RO      [0] a job is pending in the dispatcher,
                                        [7:4] engine that took the last job,
                                        [13:8] engine busy (``ctl_busy``),
                                        [21:16] engine self-test running
``IRQ_STATUS``       0x00C      RO/W1C  [5:0] result available, per engine (RO),
                                        [13:8] self-test finished, per engine (W1C),
                                        [16] job submission refused (W1C),
                                        [17] self-test start refused (W1C)
``IRQ_ENABLE``       0x010      RW      same bits as ``IRQ_STATUS``
``JOB_LANE_LO(i)``   0x020+8i   RW      lane ``i`` descriptor bits [31:0]
``JOB_LANE_HI(i)``   0x024+8i   RW      [1:0] start bits 33:32, [2] empty
``JOB_OUT_LO``       0x0A0      RW      output start bits [31:0]
``JOB_OUT_HI``       0x0A4      RW      [1:0] output start bits 33:32
``JOB_TAG``          0x0A8      RW      [6:0] job tag
``JOB_SUBMIT``       0x0AC      WO      [3:0] engine 0 to 5, or 15 for any engine
``RES_STATUS(e)``    0x100+32e  RO      [2:0] results held, [6:4] jobs outstanding
``RES_TAG(e)``       0x104+32e  RO      [6:0] tag of the oldest result
``RES_LEN_LO(e)``    0x108+32e  RO      length bits [31:0]
``RES_LEN_HI(e)``    0x10C+32e  RO      [1:0] length bits 33:32
``RES_KEYS_LO(e)``   0x110+32e  RO      key count bits [31:0]
``RES_KEYS_HI(e)``   0x114+32e  RO      [7:0] key count bits 39:32
``RES_POP(e)``       0x118+32e  WO      any write frees the oldest result
``BIST(e)``          0x11C+32e  RW      write [0]=1: start the self-test;
                                        read [0] running, [1] finished, [2] passed,
                                        [7:4] failing macro, [8] last start refused
==================== ========== ======= ==============================================

``i`` runs from 0 to ``FAN_IN``-1 and ``e`` from 0 to 5. The job registers
hold their values after a submission, so a job that differs in one lane
needs only that lane written again. The lane field of each run descriptor
is ``i`` and its tag is ``JOB_TAG``. The fields read back as written, with
unused bits 0.

After ``rst_n``, ``STATUS[7:4]`` and ``BIST(e)`` read 0, and ``RES_TAG(e)``
to ``RES_KEYS_HI(e)`` read 0 while engine ``e`` holds no result.
``BIST(e)[1]`` is set when the self-test ends and cleared when the next
start is taken, and clearing ``IRQ_STATUS[8+e]`` leaves it.

4.5 Jobs and results
--------------------

A write to ``JOB_SUBMIT`` copies the job registers into the dispatcher,
where the job is pending until an engine takes it. A submission while a job
is pending is refused, leaves the pending job as it was, and sets
``IRQ_STATUS[16]``. So is a submission that names engines 6 to 14.

Each engine has ``JOB_DEPTH`` result entries, and a job is outstanding from
the cycle in which the dispatcher sends it until software frees its result
with ``RES_POP``. The dispatcher sends the pending job to an engine with
fewer than ``JOB_DEPTH`` outstanding jobs and no self-test running or
reserved. A job for any engine goes to the one with the fewest outstanding
jobs, the lowest number on a tie. When no engine can take it, the job stays
pending, so a job submitted while every engine is busy waits and is never
lost. Results of one engine are read in the order of its jobs. A completion
always finds a free entry, since an engine never holds more jobs than its
entries.

``IRQ_STATUS[e]`` is high while engine ``e`` holds a result. A ``RES_POP``
when none is held is ignored.

4.6 Self-test
-------------

A start written to ``BIST(e)`` is taken when engine ``e`` is idle, has no
outstanding job, and the pending job, if there is one, does not name engine
``e`` or any engine. Otherwise it is refused, ``BIST(e)[8]`` and
``IRQ_STATUS[17]`` are set, and nothing else happens. A start that is taken
clears ``BIST(e)[8]`` and reserves the engine: the dispatcher sends it no
job until its result arrives. When a start and a submission reach the core in
the same cycle, the submission is taken first, so a start that the job
would conflict with is refused. At the end, ``BIST(e)`` reports the result
and ``IRQ_STATUS[8+e]`` is set.

4.7 Interrupt
-------------

``axi_irq`` is high while any bit of ``IRQ_STATUS`` is high with its bit of
``IRQ_ENABLE`` set. It comes from a register on ``clk_reg`` that only the
register block's reset clears. While ``rst_n`` is low, ``clk_reg`` is
stopped and ``axi_irq`` keeps its value. It follows ``IRQ_STATUS`` and
``IRQ_ENABLE`` again from the first ``clk_reg`` edge after the release.

4.8 Order of accesses
---------------------

The register block serves one AXI4-Lite transfer at a time. It picks its
next transfer from the valids of the previous cycle: a write once its
address and data are both valid, otherwise a read. A read and a write that
become valid in the same cycle are served write first, so a read of the same
register returns the value written. A read that becomes valid earlier is
served first if the block is idle at that time. Write addresses and data may
arrive in either order or together. ``axi_awready`` and ``axi_wready`` rise
together once both are valid. A write response or read data waits for
``axi_bready`` or ``axi_rready`` as long as needed.

A read taken after a write's response shows that write's effect on every
register. It returns the core state of a cycle after its address is taken
and before ``axi_rvalid`` rises.

4.9 Clocks
----------

``clk_reg`` is ``clk`` divided by two through a clock gate whose enable
toggles every core cycle. It is high for the first half of every second core
cycle. ``clk_reg_out`` forwards it, and the AXI4-Lite master and its budgets
count from that pin. ``clk_reg`` has no rising edge after the core edge that
samples ``rst_n`` low. It rises together with ``clk`` on the second core
edge after ``rst_n`` is sampled high, and on every second edge after that.

In shift mode ``scan_en`` is high and the clock gate passes every edge of
``clk``, so the register domain shifts at the scan clock.

4.10 Resets
-----------

``rst_n`` resets the core domain of the top and of all six engines, and
must be held low for at least 16 cycles of ``clk``. It holds the divider, so
``clk_reg`` and ``clk_reg_out`` stay low while it is low. The register block
and the AXI4-Lite master therefore stop together and resume together, and an
AXI4-Lite transfer in progress completes after the release as if nothing had
happened. ``rst_n`` does not reset the register block. From the sixth cycle
after ``rst_n`` is sampled low until it ends, every valid and ready output
of the channel ports is low.

The core state is held in core-domain registers that only ``rst_n`` resets:
the pending job, the outstanding counts, the result entries, the self-test
results and the interrupt flags of ``IRQ_STATUS``. ``rst_n`` clears them,
and ``axi_irq`` shows the cleared flags from the first ``clk_reg`` edge
after the release (section 4.7). A completion or self-test result that
arrives during ``axi_aresetn`` is kept and read after it.

``axi_aresetn`` resets the register block alone, and must be held low for
at least 8 cycles of ``clk_reg`` while ``clk_reg`` runs. When both resets
are asserted, it must stay low for 8 ``clk_reg`` cycles after ``rst_n`` is
released. Power-up follows that rule. While ``axi_aresetn`` is low,
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low, ``axi_irq`` is low, and the job registers and
``IRQ_ENABLE`` return to 0. The engines, the dispatcher and the core state
go on. An access offered in the first ``clk_reg`` cycle after
``axi_aresetn`` is sampled high is served as usual.

The core ignores every request from the register block (submission, result
pop, self-test start, interrupt clear) from the cycle in which it sees
``axi_aresetn`` low until it sees it high. At power-up ``axi_aresetn`` is
still low when ``rst_n`` ends, so the register block's state at power-up
never reaches the core. After ``rst_n`` alone the register block has kept
its state, and its requests are taken from the release. A write whose
address and data were taken before ``axi_aresetn`` is sampled low is carried
out, since its response and its request leave the register block in the
next cycle. Because ``rst_n`` clears every core-domain register that holds
the effect of a request, a request whose transfer ended in the last cycles
before ``rst_n`` was sampled low is lost with the core state, although its
write response was OKAY.

4.11 Test
---------

Every flip-flop is a scan flop. In shift mode ``scan_en`` is high and the
eight chains of the top shift from ``scan_in`` to ``scan_out`` at 100 MHz.
Each of the top's chains runs through its own flops and then through the
chain of the same number in each engine, with a lockup latch where the chain
crosses between levels.
