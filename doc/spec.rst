Correlator specification
========================

The correlator taps the eight lanes of a x4 SAS-4 wide link, both
directions, and turns the SSP frames it sees into two streams. The first is
one stream of 128-bit frame descriptors from all lanes, ordered by the time
each frame started. The second is a stream of 64-bit latency records, one
for every exchange whose COMMAND and RESPONSE were both seen in time. A
latency histogram and a set of counters per lane are read over AHB-Lite.

The block is built in ASAP7 at 800 MHz (``core_clk``, 1.25 ns at the SS
corner, 0.63 V, 100 C) as one top level, ``tcr_top``, around eight copies
of one hardened partition, ``tcr_lane``. Every memory is a
``fakeram_256x64`` single-port macro: six in each partition, 48 in all, and
none at the top.

What you see at the ports and registers, with every number a testbench
needs, is in the interface page (Correlator interface). The floorplan,
power grid and clock entry are in the floorplan page (Correlator
floorplan). This page describes how the design works.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Copies
     - Macros
   * - ``tcr_top``
     - time base, merge tree, steering, record collection, AHB-Lite
       registers, raw-trace pipeline, output stages, and the strip and
       steering stages of each partition
     - 1
     - 0
   * - ``tcr_lane``
     - lane input, SSP framing, CRC-32, descriptor FIFO, context bank,
       sweeper, latency histogram, record queue, lane counters
     - 8 (``u_lane0`` to ``u_lane7``)
     - 6

The histogram size ``HIST_BINS`` is the one sizing parameter (32 in this
build, 32 to 60 supported). Each bin costs about 200 placed cells, and the
first placement of the partition at 48 bins gave 26,363 placed instances,
so 32 bins, the smallest value supported, comes nearest the first
estimate of 24,000 a partition (first placement run in the runs table).
The planned size is corrected under Size below. It is set in the package
``tcr_pkg`` and never overridden per instance.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Scan shift
     - Uncertainty (hold, setup)
   * - ``core_clk``
     - 1.25 ns
     - 10 ns
     - 8 ps, 38 ps
   * - ``hclk``
     - 4.0 ns, asynchronous to ``core_clk``
     - 10 ns
     - 120 ps, 120 ps

Scan shift holds ``scan_en`` and ``test_mode`` at 1, and the function mode
holds both at 0. Every flop is a scan flop, and every clock gate is an ICG
cell whose test enable is ``scan_en``.

Every register resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. Each reset pin is asserted asynchronously and passes a
two-flop synchroniser in its own domain. In ``test_mode`` the synchroniser
is bypassed, so scan controls the reset. The AHB-Lite slave also takes
``hresetn`` directly into its reset, so it enters reset at the first
``hclk`` edge that samples the pin low and takes nothing more from a master
that is already in reset. Its request fields have no reset, so a reset
edge that some of them see late cannot change a field while the request
is still seen high, and outside ``test_mode`` the request level to
``core_clk`` is cut by the pin itself, so a request register that sees the
reset an edge late cannot pass a write whose data the master no longer
drives. In ``test_mode`` the pin is a shift input of ``hclk`` and does not
cut the request, so it has no path into ``core_clk``. The synchronised
``core_clk`` reset drives the time base and three
registered copies, one each for the west block, the north band and the
south strip, because one net cannot cross the die in a cycle. Each
partition takes a second copy, made in its strip stage, as its ``rst_n``,
so the top's logic leaves reset one cycle after the time base and the
partitions one cycle after that. The order is safe because a bank returns
its first credit only after its clearing pass, and a read needs an AHB
access, which starts only after the ``hclk`` side has seen the core domain
out of reset.

The only crossing between the clocks is the AHB-Lite path. The ``hclk``
side holds the address, write data and direction of a request stable,
raises a request level and waits. The request passes a two-flop
synchroniser into ``core_clk``, where the register is written or read, and
an acknowledge level returns through a two-flop synchroniser. The read
data is held stable while the acknowledge is up. The ``hclk`` side sees the
``core_clk`` reset through its own synchroniser and ends an access with an
ERROR response when that domain is in reset. The ``hclk`` reset clears
neither this synchroniser nor the acknowledge's, so after ``hresetn`` alone
they show the ``core_clk`` domain as it is.

Data flow
---------

Each lane's dwords enter its partition at the south edge. ``lane_rx``
registers them next to the pins. ``ssp_frame`` finds SOF, EOF and BREAK,
skips the other primitives, numbers the frame dwords, takes the fields of
the frame header and stamps the SOF with ``tb_now``. ``crc32`` checks one
dword a cycle. When a frame ends, by any of the causes in the interface
page, the descriptor is written into ``desc_fifo``.

``desc_fifo`` keeps 256 descriptors in the pair ``u_fifo_lo`` and
``u_fifo_hi`` at one shared address. Its head is a register fed by a
prefetch, so the head that follows a pop shows in the next cycle. Because
the macros are single-port, writes wait in a short buffer and take the
macro cycle ahead of prefetch reads. The bank and the lookup bit of each
descriptor are computed as it loads into the head register, so the top can steer
it and spend a credit without decoding it again.

A stage in the south strip under each partition (``lane_strip``)
registers its reset, ``tb_now``, ``cfg_enable``, ``cfg_timeout`` and read
request, and registers ``rd_data`` and ``rd_ack`` on the way back, because
one register cannot reach all eight partitions of a 1,000 um die in a
cycle. A counter or histogram read therefore takes two cycles longer at
the top than at the partition's port.

The partitions' heads rise to the merge tree in the north band of the top.
The tree orders everything on ``{timestamp, lane}``. Idle lanes take part
through heartbeats, whose timestamp bounds anything the lane can still
deliver. The root releases one entry a cycle. A real descriptor goes to
the ``ord_`` output stage, which adds the time-base offset, and a lookup
also goes to its bank over two steering stages. A heartbeat is dropped at
the root, but its timestamp still reaches every bank as the merged time.

The bank reads both ways of the set, judges expiry and a key match, and
writes the updated entry back. A RESPONSE that hits makes a latency record,
which is counted in the histogram and queued for ``rec_``. The top collects
the record streams in pairs at the level-1 node sites and then round robin
into the ``lat_`` output stage.

The raw-trace bus of the PCS-to-DRAM path crosses the block beside all of
this and only passes two register stages, one in the south strip and one
in the north band.

Merge tree
----------

The tree has eight leaves and seven merge nodes in three levels. Level-1
nodes take lanes 0 and 1, 2 and 3, 4 and 5, and 6 and 7; level-2 nodes take
the level-1 pairs; the root takes the two level-2 nodes. Each node holds a
three-entry queue for each child at its input and a register at its output.
A child sends an entry only when it holds a credit for that queue, and the
node returns the credit from a register when it pops. The node compares
the heads of its two queues, forwards the older (real or heartbeat) and
pops that queue, so every link carries one entry a cycle. Three entries
cover the credit round trip, which a two-entry buffer with a registered pop
could not (it gives one entry every two cycles on a two-lane backlog).

The level-1 queues are the leaf queues at each partition's north edge.
They pop the partition from a register whenever they have room, counting
entries in flight, and the partition shows its next head one cycle after a
pop.

A queue holds a heartbeat only at its tail. Any entry that arrives behind
it takes its place, because its timestamp is at least as late, and the
heartbeat's slot credit is returned when it arrives, so heartbeats never
take queue space from descriptors. A leaf queue pops its partition when it
has room or its tail is a heartbeat. Without this, heartbeats trapped
between descriptors during an ``ord_ready`` stall cost about one release in
fifty once the stall ended.

An entry is ``{descriptor, bank, lookup, heartbeat}``. Timestamps are
compared modulo 2\ :sup:`48`, and the lower lane wins a tie. A heartbeat of
lane 2 at time ``T`` therefore goes ahead of a descriptor of lane 3 stamped
``T``, because lane 2 can still deliver a frame stamped ``T``. A node with
an empty input queue waits, because it cannot know what that child will
send.

The root releases a real descriptor only when the ``ord_`` stage can take
it and, for a lookup, when its bank's credit count is above zero. It
spends the credit in the release cycle. Each bank returns a credit when a
lookup leaves its queue, and returns its whole queue depth only after the
clearing pass that follows a reset.

Time base and offsets
---------------------

``time_base`` counts ``core_clk`` cycles in 48 bits from reset and is never
loaded. It reaches every partition through one register in that partition's
strip stage, and the offset history keeps its own copy of that register,
so stamps, heartbeats and load times agree. Order, expiry and
latency all use this raw count.

``tbase_load`` sets an offset instead (``tbase_value`` less the raw time of
the load), which the ``ord_`` stage adds to the timestamp of each
descriptor it sends. The offset in force when a descriptor was stamped is
the one used. Because the output can be stalled without limit, the top
keeps four ``{load time, offset}`` pairs and picks one by comparing the
stamp with the load times. A pair is freed once the merged time reaches
the load time of the pair after it, since no later descriptor can need it.
A load that finds all four pairs in use is ignored and flagged in
``STATUS``. A load in mid-traffic therefore neither stalls the merge nor
ages the table.

Context bank
------------

Each bank holds an eighth of a 2-way, 4,096-exchange table: 256 sets of
two ways. Each way is a width-split pair of macros (``u_w0_lo`` with
``u_w0_hi``, ``u_w1_lo`` with ``u_w1_hi``). The lo macro holds valid and the
whole key, so both key compares read only the lo macros, and the hi macro
holds the command timestamp and the DATA count.

A lookup or a sweep is a read-modify-write through four stages, and the
bank starts one every two cycles. Reads fall on one slot parity and writes
on the other, so no macro sees two accesses in a cycle. Only the operation
immediately ahead can still be unwritten when the next one reads, so one
forwarding path from its write data covers every same-set access in
flight.

Expiry is part of every lookup. A way whose age at the lookup's timestamp
exceeds ``cfg_timeout`` is retired by the lookup's own write-back and never
matches. A RESPONSE that arrives after the timeout therefore misses,
whether or not the sweeper has reached its set. The rules for each frame
type, allocation and replacement are tabled in the interface page.

The sweeper walks the sets in the slots that no lookup needs. It measures
age against the merged time, the latest timestamp released by the root,
and never against ``tb_now``. A descriptor still queued upstream has a
timestamp no older than the merged time, so a sweep can never retire an
exchange that its queued RESPONSE would have found in time, however long
``ord_ready`` stalls.

No reset clears the macros, so after reset each bank writes valid = 0 to
every way of every set before it returns any credit. An exchange opened
before a reset can never hit afterwards, and random contents at power-up
are never seen.

The slot of each operation is decided in the write-parity cycle. It goes
to the head of the lookup queue first, then to a lookup arriving on ``lk_``
in that cycle, and only then to a sweep, so the queue head waits at most one
cycle. A sweep carries the merged time of the cycle in which it took its
slot as its expiry bound. Credits leave through a counter, at most one
pulse a cycle, so a lookup leaving the queue and a credit still owed never
merge into one pulse. The queue must hold at least half the credit round
trip in cycles. These rules come from the protocol models (Context table
protocol models).

Two limits follow from the rules and are accepted. A way whose set sees no
lookup or sweep for 2\ :sup:`48` cycles (about 98 hours) would look young
again, which a bank backlogged that long with no lookup to that set could
meet. If both the RESPONSE of one exchange and the next COMMAND of the same
identity are lost at the tap, the second exchange hits the first one's
entry, and its latency counts from the first COMMAND.

A bank never waits for ``rec_ready``. A record that finds the record queue
full is dropped and counted, and the histogram counts it all the same, so
a stalled ``lat_`` output never stops the ordered stream.

Lookup latency
--------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Step
   * - 0
     - band centre
     - the root releases the descriptor into the ``ord_`` stage and the
       first steering stage, and spends its bank's credit
   * - 1
     - band centre
     - steering stage 1 computes the set index
   * - 2
     - band, above the partition
     - the bank's own copy of steering stage 2 (``lookup_stage``) drives
       ``lk_``
   * - 3
     - partition
     - the lookup register drives the set to the four context macros
   * - 4
     - partition
     - read data, two key compares, forwarding, ages
   * - 5
     - partition
     - expiry, way select, new entry, latency, record
   * - 6
     - partition
     - write back, and the record leaves on ``rec_``

A lookup that arrives on the wrong slot parity waits one more cycle. A
sweep never delays a lookup, because the slot is decided in the cycle the
lookup arrives. The limit is 8 cycles.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Level
     - Goal
   * - ordered-stream beats per cycle with ``ord_ready`` high, the lower of
       an every-lane backlog and a one-pair backlog
     - ``tcr_top``
     - at least 1.0
   * - lookups accepted per bank per cycle with its queue backlogged
     - ``tcr_lane``
     - at least 0.5
   * - cycles from ``dq_pop`` to the next head
     - ``tcr_lane``
     - at most 1

A single backlogged lane drains at one descriptor a cycle less its own
write rate, because each descriptor written takes one macro cycle from the
prefetch.

Size
----

The size of a level is its count of placed instances without fill, decap
and tap cells, with each SRAM counted as one instance and each partition
counted at its own level. Each level is held within 10% of its planned
figure, and ``scripts/measure.sh`` reports every count outside that band
as a MISS.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Measured
   * - ``tcr_lane``, each copy
     - about 23,300
     - 23,647 (run 029), 23,337 (run 012)
   * - ``tcr_top``, its own instances
     - about 54,000
     - 53,967 (run 027); 58,316 (run 055, with 1,206 long-wire repeaters
       and 1,847 ECO cells)
   * - top and eight partitions
     - about 241,000
     - 243,143 with run 029's partition, 240,663 with run 012's (run 030);
       247,492 (run 055)

The first estimate was 210,000, eight partitions of 24,000 cells and a top
of 17,000, and ``measure.sh`` still prints the total against it for
comparison. The partitions came in on their estimate, but the top came in
at 3.2 times its own, because the three-entry credited queues on all
fourteen tree links, the eight strip and steering copies and the raw-trace
pipeline hold 8,340 flops that each place at about three instances, and the
flow adds 15,325 buffers to the top besides. ``HIST_BINS`` is already at its
smallest value, so the plan was corrected and nothing was added to or
removed from the design for size.

The top by unit
~~~~~~~~~~~~~~~

The counts below come from the routed netlist of run 027. Flops and clock
gates are named after RTL signals there, so each is assigned to the
register it implements. Every other cell that synthesis
made is counted with the unit whose registers its output reaches first, and
each cell that the flow inserted is counted by its name prefix. The
register column gives each unit's bits as widths times depths in the RTL,
and its flops add up to the 11,656 scan flops of the top.

.. list-table::
   :header-rows: 1
   :widths: 34 30 10 10 8

   * - Unit
     - Registers (bits)
     - Flops
     - Placed
     - Per flop
   * - merge tree, leaf queues
     - 8 x (3 x 133 + 5), 8 pop registers
     - 3,240
     - 10,115
     - 3.1
   * - merge tree, level-2 queues
     - 4 x (3 x 133 + 5), 8 credit returns
     - 1,624
     - 4,943
     - 3.0
   * - merge tree, root queues
     - 2 x (3 x 133 + 5), 4 credit returns
     - 812
     - 2,665
     - 3.3
   * - merge nodes, levels 1 and 2
     - 6 x (133 + 4)
     - 822
     - 4,219
     - 5.1
   * - root release and bank credits
     - 8 x 5
     - 40
     - 312
     - 7.8
   * - strip stages
     - 8 x 123
     - 984
     - 2,681
     - 2.7
   * - steering stage 1
     - 128 + 5
     - 133
     - 878
     - 6.6
   * - steering stage 2
     - 8 x (128 + 8 + 2)
     - 1,104
     - 2,462
     - 2.2
   * - offset history
     - 4 x 96, 150 for the load port and ring
     - 534
     - 1,840
     - 3.4
   * - ``ord_`` output stage
     - 3 x 128 + 48, 36 for valids and count
     - 468
     - 1,810
     - 3.9
   * - record collection
     - 12 x 64, 26 for valids, readies and turns
     - 794
     - 2,198
     - 2.8
   * - ``lat_`` output stage
     - 2 x 64, 35 for valids and count
     - 163
     - 981
     - 6.0
   * - raw-trace pipeline
     - 2 x 288
     - 576
     - 1,440
     - 2.5
   * - AHB-Lite slave (``hclk``)
     - 3 x 32 + 12, 18 for state, handshake and synchronisers
     - 126
     - 534
     - 4.2
   * - core registers
     - 4 x 32 + 2 x 12, 15 for partition reads, 16 for state,
       handshake and settings
     - 183
     - 1,345
     - 7.3
   * - time base and resets
     - 48 + 5
     - 53
     - 195
     - 3.7
   * - ``lane_id`` ties
     -
     -
     - 24
     -
   * - units together
     -
     - 11,656
     - 38,642
     - 3.3
   * - hold buffers (``hold*``)
     -
     -
     - 5,045
     -
   * - repair buffers of placement (``place*``)
     -
     -
     - 4,431
     -
   * - clock tree (``clkbuf*``, ``clkload*``)
     -
     -
     - 2,658
     -
   * - port buffers (``input*``, ``output*``)
     -
     -
     - 1,319
     -
   * - wire repeaters (``wire*``)
     -
     -
     - 1,259
     -
   * - clock trunk and balancing chains (``clock_trunk*``, ``clock_balance*``)
     -
     -
     - 516
     -
   * - slew repair (``load_slew*``)
     -
     -
     - 46
     -
   * - scan port buffers
     -
     -
     - 36
     -
   * - ``rebuffer*``, ``split*`` and ``clone*``
     -
     -
     - 15
     -
   * - ``tcr_top``
     -
     - 11,656
     - 53,967
     -

A register bit places at about 2.5 instances even without logic of its
own. The scan flop has only a QN output, so most bits need an inverter,
and every register resets synchronously, so each bit has a reset gate at
its D pin. The raw-trace pipeline and the strip stages sit near this floor.
The queues add the entry select, the merge nodes add the 48-bit compare and
the 133-bit select, and small control units such as the core registers run
at 6 to 8 a flop. Synthesis of run 027 gave 42,930 cells, and global
placement removed 4,310 of its buffers before the flow inserted its own.

The partition by unit
~~~~~~~~~~~~~~~~~~~~~

The partition is counted in the same way from the routed netlist of run
029. Its 4,190 flops are those of its eight scan chains.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14

   * - Unit
     - Flops
     - Placed
   * - ``ctx_bank``
     - 1,413
     - 5,885
   * - ``lat_hist``, 32 bins of 32 bits
     - 1,064
     - 4,259
   * - read port, with its select over the bins and counters
     - 45
     - 2,870
   * - ``desc_fifo``
     - 559
     - 2,525
   * - ``lane_counters``, 15 counters of 32 bits
     - 495
     - 2,082
   * - ``rec_q``
     - 265
     - 1,441
   * - ``ssp_frame``
     - 280
     - 860
   * - ``crc32``
     - 32
     - 393
   * - ``lane_rx``
     - 37
     - 74
   * - ``fakeram_256x64`` macros
     -
     - 6
   * - hold buffers (``hold*``)
     -
     - 1,239
   * - clock tree (``clkbuf*``, ``clkload*``)
     -
     - 850
   * - repair buffers of placement (``place*``)
     -
     - 647
   * - port and scan port buffers
     -
     - 516
   * - ``tcr_lane``
     - 4,190
     - 23,647

The partition's logic places at 4.9 instances a flop, more than the top's,
because every histogram bin and lane counter carries its own incrementer.
Run 012's layout, which every copy in the top of run 027 carries, has
23,337 instances, and 302 of the 310 between the two are the hold buffers
of run 029's input hold guard.

Verification
------------

The reference model (``model/tcr_model.py``) implements the frame rules,
CRC, descriptors, hash, table, histogram, merge order and offsets, and
generates the vectors in ``tests/cases``. Two Murphi models check the
exchange rules and the bank pipeline before the bank's RTL was written
(Protocol models). The testbenches of both levels are self-checking and
were written from this specification and the interface page, apart from
the RTL. Each run and the review finding it covers are
listed in the design review page (Design review).
