Correlator interface
====================

This page specifies what you see at the ports and registers of ``tcr_top``
and of its partition ``tcr_lane``. It is written so that a testbench can be
built from it alone. Every number that verification needs is given here
once. Cycle numbers count ``core_clk`` rising edges unless a line says
otherwise.

Conventions
-----------

All times are raw counts of the free-running time base (``tb_now``) unless
the text says they carry the load offset. Timestamps are 48 bits and are
compared modulo 2\ :sup:`48`: ``a`` is older than ``b`` when
``(b - a) mod 2^48`` lies in ``[1, 2^47)``. Ages are the unsigned 48-bit
difference ``(now - then) mod 2^48``.

A valid/ready pair moves one word in every cycle in which both are high at
the rising edge. A source never drops ``valid`` or changes its data before
the transfer. No output shows ``valid`` while its logic is in reset, and no
ready input is looked at then.

Lane input
----------

Each lane delivers one decoded dword per cycle in which ``lane_valid`` is
high. Byte 0, the first byte on the wire, is ``lane_data[31:24]``, and
``lane_ctrl[3]`` flags it as a control character. ``lane_ctrl[0]`` belongs
to ``lane_data[7:0]``.

A dword with ``lane_ctrl = 4'b1000`` and ``lane_data[31:24] = 8'hBC`` is a
primitive. The correlator acts on three of them and skips every other
dword whose ``lane_ctrl`` is not zero.

.. list-table:: Primitives acted on
   :header-rows: 1

   * - Primitive
     - ``lane_data[23:0]``
     - Action
   * - SOF
     - ``24'h_B5_B5_B5``
     - starts a frame (and cuts any frame in progress as truncated)
   * - EOF
     - ``24'h_D5_D5_D5``
     - ends the frame in progress
   * - BREAK
     - ``24'h_4A_4A_4A``
     - cuts the frame in progress as truncated

Every other dword with ``lane_ctrl = 0`` inside a frame is a frame dword.
Frame dwords outside a frame are ignored.

SSP frame layout
~~~~~~~~~~~~~~~~

The frame dwords are numbered from 0 after SOF. Primitives inside a frame
are not numbered. The last frame dword before EOF is the CRC.

.. list-table:: Fields taken from the frame
   :header-rows: 1

   * - Field
     - Source
   * - frame type byte
     - dword 0, bits 31:24
   * - destination hash
     - dword 0, bits 23:0
   * - source hash
     - dword 1, bits 23:0
   * - tag
     - dword 4, bits 31:16
   * - opcode
     - dword 9, bits 31:24, for a COMMAND only (the first CDB byte), else 0

.. list-table:: Frame type codes in the descriptor
   :header-rows: 1

   * - SSP frame type byte
     - Name
     - Code
   * - ``8'h01``
     - DATA
     - 0
   * - ``8'h05``
     - XFER_RDY
     - 1
   * - ``8'h06``
     - COMMAND
     - 2
   * - ``8'h07``
     - RESPONSE
     - 3
   * - ``8'h16``
     - TASK
     - 4
   * - any other
     - OTHER
     - 7

CRC
~~~

The CRC is CRC-32 with the polynomial ``32'h04C11DB7``. The register starts
at ``32'hFFFFFFFF`` and takes every frame dword before the CRC dword, bit 31
first, with no reflection. The frame is good when the CRC dword equals the
bitwise complement of the register. ``model/tcr_model.py`` holds the
reference code (``crc32_dwords``).

Frame endings and status
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: How a frame ends
   :header-rows: 1

   * - Event
     - Status written
   * - EOF with at least 7 frame dwords and a good CRC
     - 0, good
   * - EOF with at least 7 frame dwords and a bad CRC
     - 1, CRC error
   * - EOF with fewer than 7 frame dwords
     - 3, short
   * - a new SOF, a BREAK, the 264th frame dword, 64 cycles in a row with
       ``lane_valid`` low, 2,048 cycles since SOF, or ``cfg_enable`` low
     - 2, truncated

A frame cut at its 264th frame dword, or at 2,048 cycles, ignores the rest
of its dwords up to the next SOF. A dword in the cycle that reaches 2,048 is
not part of the frame, so an EOF there is ignored and a SOF there opens the
next frame. A field whose dword never arrived reads 0, and the type is
OTHER when there was no dword 0. A COMMAND takes its opcode from dword 9
even when dword 9 turns out to be its CRC. ``cfg_enable`` low cuts the frame
in progress in the cycle ``ssp_frame`` sees it and holds the lane idle. The
CRC error, truncated and short counters count every frame that ends so,
also one that the FIFO then drops. Primitives never count towards the 263
dwords. The cycle limit lies well above the slowest legal frame (263 dwords
at the slowest SAS-4 lane rate plus its primitives take under 600 cycles).
A truncated or short frame keeps its place in the ordered stream and is
never looked up.

Descriptor
----------

The partition writes a 128-bit descriptor for every frame that ends, in the
cycle order in which the frames ended.

.. list-table:: Descriptor layout
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - timestamp: ``tb_now`` one cycle after the SOF is on ``lane_data``
   * - 50:48
     - lane (``lane_id``)
   * - 53:51
     - frame type code
   * - 77:54
     - destination hash
   * - 101:78
     - source hash
   * - 117:102
     - tag
   * - 125:118
     - opcode
   * - 127:126
     - status

A descriptor is a lookup when its status is 0 and its frame type is
COMMAND, DATA or RESPONSE.

Exchange identity and hash
~~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes 0 to 3 carry the initiator port's direction and lanes 4 to 7 the
target's. The initiator hash is the source hash on lanes 0 to 3 and the
destination hash on lanes 4 to 7; the target hash is the other one.

.. code-block:: text

   identity[63:0] = {initiator_hash[23:0], target_hash[23:0], tag[15:0]}
   fold[10:0]     = identity[21:11] ^ identity[32:22] ^ identity[43:33]
                  ^ identity[54:44] ^ {2'b00, identity[63:55]}
   index[10:0]    = identity[10:0] ^ fold
   bank           = index[2:0]
   set            = index[10:3]
   key[52:0]      = identity[63:11]

Context table
-------------

Each bank holds 256 sets of two ways. A way holds valid, the 53-bit key,
the COMMAND's timestamp, its opcode and a 16-bit saturating count of DATA
frames.

.. list-table:: Way layout in the macros
   :header-rows: 1

   * - Macro
     - Bits
     - Field
   * - lo
     - 63
     - valid
   * - lo
     - 62:10
     - key
   * - lo
     - 9:2
     - opcode
   * - lo
     - 1:0
     - zero
   * - hi
     - 63:16
     - command timestamp
   * - hi
     - 15:0
     - data-frame count

Lookup outcome
~~~~~~~~~~~~~~

Banks take lookups in the order the root releases them. For each lookup
the bank reads both ways of its set and judges each valid way first for
expiry and then for a key match:

* A way is expired when its age, ``(lookup timestamp - command timestamp)
  mod 2^48``, exceeds ``cfg_timeout``. The lookup retires every expired
  way of its set (valid cleared) and adds one timeout per way retired. An
  expired way never matches.
* A way hits when it is valid, not expired and its key equals the lookup's
  key. At most one way can hit.

.. list-table:: Outcome by frame type
   :header-rows: 1

   * - Type
     - Hit
     - Miss
   * - COMMAND
     - the way hit is rewritten (new timestamp and opcode, count 0);
       reused-tag counter
     - allocates way 0 if free, else way 1 if free, else replaces the way
       with the larger age (way 0 on a tie) and counts a replacement;
       allocation counter
   * - DATA
     - count plus one, saturating at 65,535; DATA-hit counter
     - no change; DATA-miss counter
   * - RESPONSE
     - way cleared; a latency record is made; RESPONSE-hit counter
     - no change; RESPONSE-miss counter

A free way is one that is invalid or retired by this lookup.

The sweeper uses the slots that no lookup needs. It reads one set at a
time in increasing order and retires ways whose age, measured against the
merged time (below), exceeds ``cfg_timeout``, counting each as a timeout.
Because the merged time never passes a lookup still to come, a sweep never
retires a way that a later lookup would have found live. Raising TIMEOUT
does not restore a way that the sweeper has already retired, so whether a
later lookup finds a way older than the old value is free.

Latency record
~~~~~~~~~~~~~~

.. list-table:: Record layout (``rec_data`` and ``lat_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - latency: RESPONSE timestamp less COMMAND timestamp, in cycles
   * - 47:32
     - tag
   * - 55:48
     - opcode of the COMMAND
   * - 58:56
     - bank
   * - 63:59
     - DATA frames counted, saturating at 31

A record is dropped and counted when the partition's record queue held
four records at the start of its cycle, even if one leaves in that cycle.
The histogram counts every record, dropped or not.

Latency histogram
~~~~~~~~~~~~~~~~~

The histogram has ``HIST_BINS`` saturating 32-bit counters (32 in this
build; 32 to 60 are supported). For a latency ``L`` the raw bin is 0 for
``L = 0``, 1 for ``L = 1``, and ``2p + L[p-1]`` for ``L >= 2``, where ``p``
is the position of the highest set bit. The bin counted is
``min(raw bin, HIST_BINS - 1)``. With 32 bins the last bin takes every
latency of 49,152 cycles (3 x 2\ :sup:`14`, 61 us) or more.

Reset and clearing
~~~~~~~~~~~~~~~~~~

No reset clears the macros. After ``rst_n`` rises, each bank writes
valid = 0 to both ways of every set, one set a cycle with no reads, which
takes 256 cycles. Only then does
it return its lookup credits, so no lookup reaches a table that still holds
old entries.

Partition ports (``tcr_lane``)
------------------------------

The partition's queues hold 256 descriptors (the head included), 4 lookups
and 4 records. ``rst_n`` must be held low for at least 32 cycles. The
COMMAND allocation counter counts every COMMAND miss, replacements
included.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - datapath clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, a registered copy of the top's
       synchronised reset
   * - ``lane_id``
     - in
     - 3
     - static lane number
   * - ``lane_data``, ``lane_ctrl``, ``lane_valid``
     - in
     - 32, 4, 1
     - decoded lane dwords
   * - ``tb_now``
     - in
     - 48
     - time base, the same at every partition
   * - ``cfg_enable``
     - in
     - 1
     - 0 makes the lane ignore its input (frames in progress are cut)
   * - ``cfg_timeout``
     - in
     - 32
     - exchange timeout in cycles
   * - ``rd_req``, ``rd_addr``
     - in
     - 1, 7
     - read request for a counter (``rd_addr[6] = 1``, counter
       ``rd_addr[3:0]``) or histogram bin (``rd_addr[6] = 0``, bin
       ``rd_addr[5:0]``)
   * - ``rd_data``, ``rd_ack``
     - out
     - 32, 1
     - read data, valid in the cycle ``rd_ack`` pulses, 2 cycles after
       ``rd_req``; requests may come every cycle
   * - ``dq_head``, ``dq_bank``, ``dq_lookup``, ``dq_heartbeat``, ``dq_valid``
     - out
     - 128, 3, 1, 1, 1
     - FIFO head or heartbeat
   * - ``dq_pop``
     - in
     - 1
     - takes the head shown in this cycle
   * - ``lk_valid``
     - in
     - 1
     - a lookup for this bank is on ``lk_desc`` and ``lk_set``
   * - ``lk_tick``
     - in
     - 1
     - the root released an entry; ``lk_desc[47:0]`` is the merged time
   * - ``lk_desc``, ``lk_set``
     - in
     - 128, 8
     - shared by all banks
   * - ``lk_credit``
     - out
     - 1
     - one-cycle pulse for each lookup-queue slot returned
   * - ``rec_data``, ``rec_valid``
     - out
     - 64, 1
     - latency records
   * - ``rec_ready``
     - in
     - 1
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains, stitched after synthesis (``scan_out`` is 0 in RTL)

Descriptor queue (``dq_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``dq_valid`` is high whenever the lane shows either its oldest descriptor
(``dq_heartbeat = 0``) or a heartbeat (``dq_heartbeat = 1``). A heartbeat
carries its timestamp in ``dq_head[47:0]`` and the lane in
``dq_head[50:48]``; the rest of ``dq_head`` is zero. ``dq_bank`` and
``dq_lookup`` are the bank and lookup bit of a real head and zero with a
heartbeat.

A heartbeat is shown only when the FIFO, its write buffer and its prefetch
hold no descriptor. Its timestamp is the SOF timestamp of the frame in
progress, or ``tb_now`` of the cycle before when no frame is in progress.
It is therefore a lower bound on the timestamp of anything the lane can
still deliver.
While a descriptor is written but not yet at the head, ``dq_valid`` is low.

``dq_pop`` high in cycle ``t`` with ``dq_valid`` high takes what is shown in
cycle ``t``, and the next head or heartbeat shows in cycle ``t + 1``
(the FIFO's one-cycle read) whenever the prefetch holds the next
descriptor. A backlogged lane that is not writing keeps this at every pop.
While the lane also writes, each write takes a macro cycle, so a head can
come one cycle later. A pop with ``dq_valid`` low does nothing.
Popping a heartbeat removes nothing.

The lane holds 256 descriptors, the head included. A descriptor that ends
when the lane already holds 256 is dropped and counted, even if the head is
popped in that cycle. A single backlogged lane drains at
one descriptor a cycle less its own write rate, because each write takes a
macro cycle from the prefetch.

Lookup port (``lk_``)
~~~~~~~~~~~~~~~~~~~~~

The top sends each lookup to its bank as ``lk_valid`` with the released
descriptor on ``lk_desc`` and its set on ``lk_set``. It sends one only when
it holds a credit for that bank, so the bank always takes it. The bank
returns a credit (``lk_credit``) each time a lookup leaves its queue. The
top starts with none: the bank returns its whole queue depth, one credit a
cycle, when its clearing pass has finished.

``lk_tick`` is high in every cycle in which ``lk_desc`` carries an entry
released by the root, heartbeats included, so also with every
``lk_valid``. The entry's timestamp is on ``lk_desc[47:0]``. The
latest such timestamp is the merged time, which the sweeper measures ages
against.

Top ports (``tcr_top``)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - datapath clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - reset of the ``core_clk`` domain, active low, asynchronous
   * - ``hclk``, ``hresetn``
     - in
     - 1, 1
     - AHB-Lite clock (250 MHz) and its reset, active low, asynchronous
   * - ``lane_data``, ``lane_ctrl``, ``lane_valid``
     - in
     - 256, 32, 8
     - lane ``k`` at bits ``32k``, ``4k`` and ``k``
   * - ``raw_in``
     - in
     - 288
     - raw-trace bus
   * - ``raw_out``
     - out
     - 288
     - ``raw_in`` delayed by exactly two cycles; 0 while the ``core_clk``
       domain is in reset
   * - ``ord_data``, ``ord_valid``
     - out
     - 128, 1
     - ordered stream
   * - ``ord_ready``
     - in
     - 1
     -
   * - ``lat_data``, ``lat_valid``
     - out
     - 64, 1
     - latency records
   * - ``lat_ready``
     - in
     - 1
     -
   * - ``tbase_load``, ``tbase_value``
     - in
     - 1, 48
     - time-base load
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - AHB-Lite slave inputs
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 82, 82
     - bits ``8k+7:8k`` are partition ``k``'s chains, bits 81:64 the top's
       own; ``scan_out`` is 0 in RTL

Ordered stream (``ord_``)
~~~~~~~~~~~~~~~~~~~~~~~~~

Every descriptor that reaches a lane FIFO leaves on ``ord_`` exactly once,
in increasing ``{timestamp, lane}`` order (timestamps compared modulo
2\ :sup:`48`, the lower lane first on a tie). Nothing is dropped after a
lane FIFO. ``ord_data`` is the descriptor with ``ord_data[47:0]`` replaced by
``(timestamp + offset) mod 2^48``, where offset is the load offset in force
when the SOF was stamped. Heartbeats never appear.

With ``ord_ready`` high the stream carries one descriptor per cycle when
descriptors are waiting and every lookup among them finds a credit for its
bank. A descriptor released by the root in cycle ``c``
shows ``ord_valid`` first in cycle ``c + 2`` when the output stage is empty
(the ord_ depth, 2).

Latency records (``lat_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Records of all banks leave on ``lat_``. A record whose ``rec_valid`` rises
at its partition in cycle ``r`` shows ``lat_valid`` first in cycle ``r + 3``
when no other record competes (the lat_ depth, 3). Records of one bank
keep their order. The order between banks is free, and so is the order of
a record against its RESPONSE's descriptor on ``ord_``: while ``ord_ready``
is low a record can leave first.

The lookup latency is measured from the root's release (cycle 0) to the
record leaving its partition. Without contention it is 6 cycles, or 7 when
the lookup reaches its bank on the other slot parity, and never more than 8. A testbench finds it as
``(first lat_valid cycle - 3) - (first ord_valid cycle - 2)`` for a
RESPONSE whose record is made.

Time-base load
~~~~~~~~~~~~~~

The raw time counts ``core_clk`` cycles from reset. A SOF on the top's
``lane_data`` in cycle ``p`` is stamped ``p - r - 2``, where ``r`` is the
first cycle in which ``core_rst_n`` is sampled high, and the stamp is the
same for every lane. A SOF on the lane pins in cycle ``r + 4`` or later is
seen, and one in an earlier cycle is ignored. A ``tbase_load`` sampled in
cycle ``t`` applies to every SOF on the lane pins from cycle ``t - 1`` on. Here, as everywhere on
this page, a cycle is named by the rising edge of ``core_clk`` that samples
the signal.

A ``tbase_load`` pulse in cycle ``t`` makes the offset ``tbase_value - T``,
where ``T`` is the raw time stamped into a SOF entering ``ssp_frame`` in
that cycle. Descriptors stamped from ``T`` on carry the new offset on
``ord_``. The top keeps four ``{T, offset}`` pairs. A pair is freed when
the merged time reaches the ``T`` of the pair after it. The new pair is in
force for stamps from ``T`` on and is stored two cycles after the pulse. A
load that finds all four in use is ignored and sets
``STATUS.load_dropped``. Freeing a pair costs the root one release cycle,
so each load takes at most one cycle from the ordered stream. The raw time
base is never loaded, so order, expiry and latency are unaffected by
loads.

AHB-Lite registers
------------------

The slave takes 32-bit accesses on ``hclk``. ``ahb_haddr`` is a byte
address, word aligned. Unmapped addresses read 0, ignore writes and answer
OKAY. Registers marked *core* live in the ``core_clk`` domain. An access
to one waits (``ahb_hreadyout`` low) while a request and acknowledge
handshake crosses to ``core_clk`` and back. An isolated core read takes
10 ``hclk`` cycles and a write 7, from the address phase to the last cycle
of the data phase. An access to a core register
while the ``core_clk`` domain is in
reset, or whose handshake is cut by that reset, ends with an ERROR
response (two cycles, ``ahb_hresp`` high) and changes nothing. A read cut
by a core reset answers OKAY only with the value from before the reset. A
write that the ``core_clk`` side finished before the reset may answer OKAY,
and the setting then reads its reset value. The
``hclk`` side sees the end of a core reset through a synchroniser, so core
accesses answer ERROR until CORE_STATE reads 0, up to about 16 ns after
``core_rst_n`` rises. The slave holds ``ahb_hreadyout`` high while it is
in reset. It takes a transfer from the fourth ``hclk`` edge that samples
``hresetn`` high, which allows for a late synchroniser, and a master must
offer none earlier. Writes to read-only core registers are ignored and answer OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Meaning
   * - ``0x000``
     - ID
     - hclk
     - RO
     - ``0x5443_5201``
     - block identifier
   * - ``0x004``
     - SCRATCH
     - hclk
     - RW
     - 0
     - no effect
   * - ``0x008``
     - CORE_STATE
     - hclk
     - RO
     - 1
     - bit 0: the ``core_clk`` domain is in reset
   * - ``0x010``
     - CTRL
     - core
     - RW
     - 1
     - bit 0: ``cfg_enable`` of every lane
   * - ``0x014``
     - TIMEOUT
     - core
     - RW
     - ``0x0100_0000``
     - ``cfg_timeout`` of every bank
   * - ``0x018``
     - STATUS
     - core
     - RO, W1C
     - 0
     - bit 0: load_dropped
   * - ``0x01C``
     - HIST_BINS
     - core
     - RO
     - 32
     - number of histogram bins
   * - ``0x020``
     - ORD_COUNT
     - core
     - RO
     - 0
     - descriptors sent on ``ord_``, wrapping
   * - ``0x024``
     - LAT_COUNT
     - core
     - RO
     - 0
     - records sent on ``lat_``, wrapping
   * - ``0x100 + 0x40 k + 4 n``
     - LANE_COUNT
     - core
     - RO
     - 0
     - counter ``n`` (table below) of lane ``k``
   * - ``0x800 + 0x100 k + 4 b``
     - HIST
     - core
     - RO
     - 0
     - histogram bin ``b`` of bank ``k``; bins at or above HIST_BINS
       read 0

Bits that the table does not name read 0 and ignore writes.

A write to a core register takes effect in the ``core_clk`` domain before
the access completes. Settings are static between writes. A write in
mid-traffic takes effect between two cycles: a frame or lookup in flight
sees either the old or the new value, and every one after the write
completes sees the new.

.. list-table:: Lane counters (32 bits, wrapping)
   :header-rows: 1

   * - n
     - Counts
   * - 0
     - descriptors written to the FIFO
   * - 1
     - frames with a CRC error
   * - 2
     - truncated frames
   * - 3
     - descriptors dropped by a full FIFO
   * - 4
     - lookups processed
   * - 5
     - COMMAND allocations
   * - 6
     - COMMAND hits (reused tags)
   * - 7
     - replacements in a full set
   * - 8
     - DATA hits
   * - 9
     - DATA misses
   * - 10
     - RESPONSE hits (records made)
   * - 11
     - RESPONSE misses
   * - 12
     - ways retired as timed out, by lookups and by the sweeper
   * - 13
     - records dropped by a full record queue
   * - 14
     - short frames
   * - 15
     - 0

Resets
------

``core_rst_n`` and ``hresetn`` are asserted asynchronously and released at
any time. Each passes a two-flop synchroniser in its own domain. The
AHB-Lite slave also takes ``hresetn`` directly, so it enters reset at the
first ``hclk`` edge that samples the pin low and leaves it two to three
cycles after the pin rises. The
``core_clk`` reset then passes registered copies, so the top's own
``core_clk`` logic enters and leaves reset three to four cycles after
``core_rst_n``, and the partitions four to five cycles after it. In
``test_mode`` each pin bypasses its synchroniser. Each must be held low for at least
40 ns (32 ``core_clk`` and 10 ``hclk`` cycles), which clears every
pipeline and both sides of the handshake.

.. list-table:: What a reset of one domain does
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - The time base restarts at 0, the offset history holds one pair
       ``{0, 0}``, and every FIFO, queue, tree entry, counter and histogram
       is emptied or zeroed. Settings return to their reset values.
       ``ord_valid`` and ``lat_valid`` are low. Each bank clears its table
       (256 cycles) before taking lookups. Descriptors queued at the reset
       are lost. The AHB side answers core accesses with ERROR until the
       domain is out of reset.
   * - ``hresetn`` alone
     - The AHB slave and the ``hclk`` side of the handshake return to idle
       and SCRATCH to 0. The ``core_clk`` domain keeps its settings and
       traffic. A handshake in flight is abandoned cleanly, and a write
       in flight is either made whole or not at all.

An access is accepted in the first cycle after either reset ends.
