Interface
=========

Djembe-DBS takes range-Doppler spectra from four corner radars, maps every bin that passes its lane's tests to one cell of a 128 x 128 grid of stationary objects, adds the bin's magnitude into that cell, and reads the grid out at the end of each frame. This document gives everything that is seen at the ports and in the registers, so that the block can be verified from it. Numbers are decimal unless written otherwise, and bit 0 is the least significant.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk``
     - in
     -
     - Core clock, 120 MHz
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``sen{i}_clk``
     - in
     -
     - Link clock of sensor i (0 to 3), 100 MHz, asynchronous to ``clk`` and to the other links
   * - ``sen{i}_rst_n``
     - in
     - async
     - Reset of link domain i, active low
   * - ``sen{i}_tdata[31:0]``, ``sen{i}_tvalid``, ``sen{i}_tlast``
     - in
     - ``sen{i}_clk``
     - Spectrum stream of sensor i
   * - ``sen{i}_tready``
     - out
     - ``sen{i}_clk``
     - Stream ready of sensor i
   * - ``cfg_tdata[31:0]``, ``cfg_tvalid``, ``cfg_tlast``
     - in
     - ``clk``
     - Configuration packet stream
   * - ``cfg_tready``
     - out
     - ``clk``
     - Configuration stream ready
   * - ``rd_tdata[63:0]``, ``rd_tvalid``, ``rd_tlast``
     - out
     - ``clk``
     - Grid readout stream
   * - ``rd_tready``
     - in
     - ``clk``
     - Readout stream ready
   * - ``safety_status[15:0]``
     - out
     - ``clk``
     - Registered error and progress flags
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - Scan shift enable and scan mode; both are 0 in functional operation
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     -
     - Scan chains (0 to 15 in the partitions, 16 to 19 core domain, 20 to 23 link domains 0 to 3)

Every stream follows AXI4-Stream rules. A word moves when ``tvalid`` and ``tready`` are both 1 on a rising edge of the stream's clock. A source keeps ``tdata`` and ``tlast`` stable while ``tvalid`` is 1 and ``tready`` is 0.

Sensor streams
--------------

A spectrum has G range gates of D Doppler bins each (G from 1 to 256, D even from 2 to 256, both set per sensor by the lane settings packet). It is sent range gate by range gate as G x D / 2 words, with ``tlast`` on the last word. Word j carries bins n = 2j in bits [15:0] and n = 2j + 1 in bits [31:16]. Bin n has range gate r = n / D and Doppler index d = n mod D (integer division), and its 16-bit unsigned value is its magnitude m.

A frame consumes one spectrum from each sensor. Words that arrive between frames wait in the sensor's staging FIFO, which holds 512 words in its SRAM and 4 in a prefetch buffer on the core side, and in the lane's 4-word input buffer. ``sen{i}_tready`` falls when the SRAM is full or holds four spectrum ends, because the end positions are kept in a 4-entry table beside the data. The SRAM therefore never holds more than four whole spectra. With the lane idle between frames, a sensor has 520 words of a long spectrum accepted before ``sen{i}_tready`` falls, or up to 12 one-word, 8 two-word, 6 three-word or 5 five-word spectra. No word is lost or reordered. ``sen{i}_tready`` is also 0 while either side of the FIFO is in reset or flushing (see Resets).

The spectrum's length is checked against the lane settings. A ``tlast`` on a word before word G x D / 2 - 1 ends the spectrum there and raises the framing error of the sensor. If word G x D / 2 - 1 has no ``tlast``, the spectrum ends after it, the framing error is raised, and the lane discards the following words up to and including the next word with ``tlast``, or until a link reset of the sensor.

Configuration packets
---------------------

A packet is a header word followed by its payload words, with ``cfg_tlast`` on its last word.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - Type: 1 frame motion, 2 sensor pose, 3 lane settings, 4 grid settings, 5 frame start
   * - [25:24]
     - Sensor index, for types 1 to 3; ignored for types 4 and 5
   * - [3:0]
     - Payload length in words
   * - others
     - Ignored

.. list-table:: Payloads
   :header-rows: 1

   * - Type
     - Length
     - Word
     - Bits
     - Field
   * - 1 frame motion
     - 2
     - 1
     - [15:0]
     - Speed factor ``speed``, unsigned
   * -
     -
     - 2
     - [15:0], [31:16]
     - Heading vector ``hc``, ``hs``, signed, 12 fraction bits, in cells per range gate
   * - 2 sensor pose
     - 3
     - 1
     - [31:0]
     - Sensor position ``pos_x``, signed, 12 fraction bits, in cells
   * -
     -
     - 2
     - [31:0]
     - Sensor position ``pos_y``, signed, 12 fraction bits, in cells
   * -
     -
     - 3
     - [0]
     - ``side``: 0 for a sensor that looks to the left of its velocity, 1 to the right
   * - 3 lane settings
     - 2
     - 1
     - [15:0], [23:16]
     - Magnitude ``threshold``, Doppler limit ``dlim``, both unsigned
   * -
     -
     - 2
     - [6:0], [23:16]
     - D / 2 - 1 and G - 1
   * - 4 grid settings
     - 2
     - 1
     - [15:0], [31:16]
     - Next origin ``next_x``, ``next_y``, signed, in cells
   * -
     -
     - 2
     - [15:0]
     - Increment ceiling ``ceiling``, unsigned, 0 for none (ignored by the frozen partition)
   * - 5 frame start
     - 1
     - 1
     - [31:0]
     - Frame timeout in core cycles, counted from the frame start; 0 means none

Payload bits not listed are ignored. Types 1 to 3 configure the lane of the sensor named in the header, and type 4 configures the whole grid. A packet is accepted only if its type is 1 to 5, its header's length equals the length above, and ``cfg_tlast`` comes on its last word. Any other packet is dropped whole, up to and including the word with ``cfg_tlast``, and raises the configuration error flag. An accepted packet's fields take effect before the next frame starts. Registers hold their values across frames and are 0 after a core reset, except D = 2 and G = 1.

``cfg_tready`` is 0 while the core is in reset, until every grid bank has been cleared after reset, and from the acceptance of a frame start packet until that frame's scroll has finished. So packets sent before a frame start configure that frame, including the next origin that its scroll moves to, and no packet can change a frame that is running. ``cfg_tready`` is also 0 after every accepted packet while the packet is passed to the partitions, for as many cycles as the packet has words, counted from the edge that accepts its last word. A dropped packet causes no such pause. For example, ``cfg_tready`` is 0 for three cycles after the edge that accepts the last word of a lane settings packet (three words), and the next header can be accepted on the fourth edge after it.

Lane processing
---------------

Each bin of the current spectrum goes through these steps, in integer arithmetic. ``>>>`` is an arithmetic shift right, that is, division rounded toward minus infinity.

1. Threshold. The bin passes if m >= ``threshold``.
2. Doppler limit. ds = d - D / 2. The bin passes if abs(ds) <= ``dlim``.
3. Cosine. c = clamp((ds x ``speed``) >>> 4, -16384, 16384). c is the cosine of the angle from the sensor's velocity, with 14 fraction bits.
4. Sine. s = SIN[min(abs(c), 16383) >>> 6], where SIN[k] = round(sqrt(2^28 - (64k + 32)^2)) for k = 0 to 255, with halves rounded up. In exact integers this is (isqrt(4 (2^28 - (64k + 32)^2)) + 1) / 2, rounded down. If ``side`` is 1, s is negated.
5. Direction. dx = (c x ``hc`` - s x ``hs``) >>> 14 and dy = (c x ``hs`` + s x ``hc``) >>> 14, in cells per range gate with 12 fraction bits.
6. World cell. cx = (``pos_x`` + r x dx) >>> 12 and cy = (``pos_y`` + r x dy) >>> 12, computed without overflow.
7. Window. The bin passes if 0 <= cx - ox <= 127 and 0 <= cy - oy <= 127, where (ox, oy) is the grid's current origin.

A bin that passes every step becomes an update of grid cell (x, y) = (cx mod 128, cy mod 128) by m. Note that m = 0 passes a threshold of 0 and makes an update that adds nothing.

A lane takes one bin per core cycle, one sensor word every two cycles, while its updates can leave. Each update goes to the partition that owns its cell (see Grid). The lane holds 24 credits, which serve updates for any partition, one for each update that the lane's input in the crossbar can hold. That input keeps at most one update for each partition where the partition's crossbar output can see it, and the others in a pool that the four partitions share. Each partition's crossbar output takes up to two updates per cycle from the four lanes' inputs, one for each of the partition's banks. For each bank it takes the lanes in turn, and only while that bank has room in its queue. A lane's updates may leave its input in any order, also when they are for one partition. When the lane has no credit left, the whole lane stalls: it takes no bin until a credit comes back. Without such a stall a lane takes exactly T / 2 words in a frame timeout of T cycles, counted from the cycle in which it receives the start. When lanes' updates meet at one partition's output, or a bank's queue is full, it takes fewer.

Grid
----

The grid is a torus. Cell (x, y) holds world cell (ox + ((x - ox) mod 128), oy + ((y - oy) mod 128)). Each cell is a 16-bit unsigned count.

An update's increment m is first clamped to the ceiling C of the grid settings. The increment added is m' = m if C = 0, and min(m, C) otherwise. The cell then adds m' and saturates at 65535, so a cell ends a frame at min(65535, its start value + the sum of its clamped increments). Updates may be applied in any order, since this result does not depend on it. Two updates to one cell, or to one 64-bit word, in any cycles, give that same result.

.. list-table:: Grid register
   :header-rows: 1

   * - Register
     - Bits
     - Written by
     - Reset
   * - ``ceiling``
     - 16
     - Grid settings packet, payload word 2, bits [15:0]
     - 0

A new ceiling takes effect by the same rule as the packet's next origin, before the next frame starts, and holds for the whole of that frame. It is one value for the whole grid, since every partition decodes the same grid settings packets. The clamp alone never raises ``saturated``. The flag is raised when a clamped increment still carries the cell past 65535.

For example, take C = 1000 and a cell at 64,000 when the frame starts. An update of 300 is added whole, giving 64,300. An update of 2,500 is clamped to 1,000, giving 65,300. A second update of 2,500 is clamped to 1,000 too, and 66,300 saturates, so the cell holds 65535 and ``saturated`` is raised. Had the sum come to exactly 65535, the flag would stay low.

.. list-table:: Cell ownership
   :header-rows: 1

   * - Index bits
     - Meaning
   * - x[1:0]
     - Cell within the 64-bit word (bits [16k+15:16k] hold cell k)
   * - {y[0], x[2]}
     - Partition, which is also the number of the crossbar output
   * - y[1]
     - Bank within the partition
   * - {y[6:2], x[6:3]}
     - Word address in the bank

An update travels as 30 bits: [29:23] y, [22:16] x, [15:0] increment.

Frame sequence
--------------

1. **Start.** Accepting a frame start packet starts the frame. The partitions receive the start three cycles after the packet's last word is accepted, and every lane then takes words of its sensor's next spectrum. The frame timeout counts from that cycle.
2. **Spectra.** A lane's spectrum ends at its last word (see Sensor streams), at a link reset of its sensor, or at the frame timeout.
3. **Timeout.** If the timeout is not 0 and a lane is still busy (its spectrum not ended, or its pipeline or output not empty) when that many core cycles have passed since the frame start, the lane's spectrum is ended. If the lane had taken a word of the spectrum and not its last, it discards the following words up to and including the next word with ``tlast`` (or until a link reset of the sensor), and the sensor is flagged incomplete. A lane that has taken no word discards nothing, and its sensor is flagged incomplete too.
4. **Drain.** When every lane is idle, meaning its spectrum has ended and no bin or update remains in its input stage, pipeline or output register, the crossbar must be empty for 5 consecutive cycles, and then all eight banks must be idle.
5. **Readout.** The grid is read out on ``rd_t*`` as 4,096 beats, at up to 0.8 beats per cycle. Beat k carries cells (x, y) = (4 (k mod 32) + j, k / 32) for j = 0 to 3 in ``rd_tdata[16j+15:16j]``, so rows come in order of y, and ``rd_tlast`` is 1 on beat 4,095 only. ``rd_tready`` may be 0 at any beat, which holds the stream and nothing else.
6. **Scroll.** Every cell whose world column or row differs between the current origin and the next origin is cleared to 0. Column x changes if ox + ((x - ox) mod 128) differs from nx + ((x - nx) mod 128), and rows alike. A move of 128 cells or more in either direction clears the whole grid. The next origin then becomes the current one.
7. **End.** The frame's flags are published in ``safety_status``, and ``cfg_tready`` rises.

The next frame's sensor words wait in the staging FIFOs while a frame drains, reads out and scrolls.

Safety status
-------------

``safety_status`` is registered. Bits marked "frame" collect events from the end of the previous frame to the end of this one, and change only at a frame end. The live bits other than ``link_down`` follow the state within two cycles.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Set when
   * - [3:0]
     - ``incomplete[i]``
     - frame
     - Sensor i's spectrum was ended by a link reset or by the timeout before its last word
   * - [7:4]
     - ``framing[i]``
     - frame
     - Sensor i's ``tlast`` disagreed with the configured spectrum length
   * - 8
     - ``cfg_error``
     - frame
     - A configuration packet was dropped
   * - 9
     - ``timeout``
     - frame
     - The frame timeout expired while a lane was busy
   * - 10
     - ``saturated``
     - frame
     - An update, after the ceiling, carried its cell past 65535
   * - 11
     - ``link_down``
     - live
     - A staging FIFO is in reset or flushing (timing below the table)
   * - 12
     - ``frame_active``
     - live
     - From frame start acceptance to the end of the scroll
   * - 13
     - ``readout_active``
     - live
     - From the first readout beat offered to the last beat accepted
   * - 14
     - ``grid_ready``
     - live
     - Every bank has been cleared after reset
   * - 15
     - ``frame_toggle``
     - live
     - Toggles at every frame end

``link_down`` lags the reset pins by more than two cycles, because each reset reaches the core through a synchronizer. It rises on the fourth core clock edge after a ``sen{i}_rst_n`` is asserted, or on the fifth if the reset falls just before an edge. It falls on the 15th to 18th core clock edge after that ``sen{i}_rst_n`` is released, once both sides of the FIFO have flushed.

All bits are 0 while the core is in reset. After it, ``link_down`` rises on the third or fourth core clock edge after ``rst_n`` rises, stays 1 until every staging FIFO has flushed, and is 0 again by the 15th edge.

These bounds hold with every link clock running at 100 MHz and the core clock at 120 MHz, at any phase between them. A flush waits for its link side, so after a reset ``link_down`` stays 1 for as long as that link's clock is stopped.

Resets
------

Every reset is asserted asynchronously and released through a synchronizer in its own domain. The partitions synchronize ``rst_n`` again.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``rst_n``
     - Resets the core, every register and the frame state. Both sides of every staging FIFO flush, and the FIFO contents are lost. After release, every bank writes 0 to all its words before it takes an update, and ``cfg_tready`` stays 0 until then. Each link's write side keeps its place in the spectrum that it is receiving. A write side that was inside a spectrum discards the rest of that spectrum up to and including its ``tlast``, and one that was between spectra discards nothing, so every sensor delivers its next whole spectrum to the next frame.
   * - ``sen{i}_rst_n``
     - Resets link domain i. Both sides of staging FIFO i flush, and the words in its SRAM and its prefetch buffer are lost. After release, the write side discards words up to and including the next word with ``tlast``, because it cannot know where the sensor is in its spectrum. If lane i had taken a word of its spectrum and not its last, that spectrum ends at once and sensor i is flagged incomplete. The core, the other links and the grid carry on.

A flush is carried out synchronously on each side. Each side learns of the other side's reset through a synchronizer that holds the request until the side has flushed. Until both sides have flushed and left reset, the read side offers no word and ``sen{i}_tready`` is 0. Because the write side learns of a core reset only through its synchronizer, ``sen{i}_tready`` falls on one of the first four link clock edges after ``rst_n`` is asserted, never in the middle of a link cycle, and words accepted on those edges are discarded with the flush. Words accepted then still move the write side's place in the spectrum. After a link reset the read side may likewise still deliver words written before it for up to 3 core cycles, and then sends the marker. A reset gives at most one marker between two words. A link reset that falls within a core reset shares its marker, and one soon after a core reset may add a second marker, which the lane discards. ``cfg_tready`` and ``rd_tvalid`` are 0 while the core is in reset. No port accepts a transfer while the logic behind it is in reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Updates to one cell or one word, from one lane or several
     - Saturating sum, order free (see Grid)
   * - Configuration packet during a frame
     - Cannot happen: ``cfg_tready`` is 0 from frame start to scroll end
   * - Frame start before the grid is cleared after reset
     - Waits: ``cfg_tready`` is 0 until the grid is ready
   * - Scroll against the next frame's updates
     - The scroll finishes first, since the next frame cannot start before it
   * - Readout stall
     - Holds the beat; the scroll waits for the last beat
   * - Sensor words during readout and scroll
     - Wait in the staging FIFO
   * - Link reset between frames
     - Discards nothing of the grid. Up to four words already in the lane's input buffer are kept and start the lane's next spectrum, which the marker then ends as incomplete; later words follow the write side's discard rule

Partition ports
---------------

The partition ``dbs_lane`` holds lane i and the banks of partition i, where i is the ``part_id`` strap. Every partition port is registered on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock and reset, synchronized again inside
   * - ``part_id[1:0]``
     - in
     - Strap, tied at the top
   * - ``bin_valid``, ``bin_data[31:0]``, ``bin_last``, ``bin_abort``
     - in
     - One sensor word, or with ``bin_abort`` an end marker that carries no data
   * - ``bin_credit``
     - out
     - One pulse for each word or marker that leaves the lane's 4-word input buffer
   * - ``lane_upd_valid``, ``lane_upd_data[29:0]``
     - out
     - An update leaving the lane
   * - ``lane_upd_credit[3:0]``
     - in
     - One pulse for each of the lane's updates that partition k's crossbar output takes (bit k); 24 credits in all, for updates to any partition
   * - ``grid_upd_valid[1:0]``, ``grid_upd_data[53:0]``
     - in
     - Up to two updates, one for each of this partition's banks. Bit b of ``grid_upd_valid`` and ``grid_upd_data[27b+26:27b]`` carry the update for bank b as {y[6:2], x[6:3], x[1:0], m}, without the partition and bank bits
   * - ``grid_upd_credit[1:0]``
     - out
     - One pulse for each update that leaves bank b's queue (bit b); the queue holds ``UPDATE_QUEUE_DEPTH`` updates
   * - ``rdo_req_valid``, ``rdo_req_addr[9:0]``
     - in
     - Read of word {y[6:2], x[6:3]} (bits [8:0]) in bank y[1] (bit 9)
   * - ``rdo_rsp_valid``, ``rdo_rsp_data[63:0]``
     - out
     - The word read, 6 cycles after its request, in request order
   * - ``cfg_valid``, ``cfg_data[31:0]``, ``cfg_last``
     - in
     - The words of every accepted configuration packet
   * - ``frm_cmd_valid``, ``frm_cmd[1:0]``
     - in
     - Frame command: 0 start a spectrum, 1 end the spectrum (timeout), 2 scroll
   * - ``frm_lane_idle``
     - out
     - The lane's spectrum has ended and its pipeline and output register are empty
   * - ``frm_bank_idle``
     - out
     - Both banks' input registers, queues, pipelines and write buffers are empty, and no clear is running
   * - ``sts_flags[3:0]``
     - out
     - Pulses: [0] framing error, [1] saturation, [3] spectrum ended incomplete; level: [2] grid ready
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Four scan chains of the partition

A partition lowers ``frm_lane_idle`` and ``frm_bank_idle`` within 7 cycles of a frame command at its port, and within 7 cycles of an update at its grid port, because the top ignores them for 8 cycles after each command. A sensor word reaches the lane with ``bin_last`` set if it carried ``tlast``. After a flush of staging FIFO i, the top sends lane i one ``bin_abort`` marker. The marker ends the lane's spectrum if the lane has taken a word of it and not its last, ends a discard, and is otherwise discarded. Credits are returned for it like a word. A lane takes a word whole, so both of its bins are processed even if the spectrum is ended between them, and a start command during a spectrum is ignored.
