Interface
=========

The unit has two clock domains. The stream, the datapath and every register that controls the core run on ``clk_core``. The control port runs on ``clk_cfg``, which is asynchronous to ``clk_core``. Rising edges are counted from the edge that samples a beat at ``in_data``, which is called edge 0 of that beat.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk_core``
     - in
     - 1
     - Stream clock, 937 ps.
   * - ``rst_core_n``
     - in
     - 1
     - Core-domain reset, asynchronous, active low.
   * - ``in_data``
     - in
     - 256
     - Input beat. Lane *i* (0 to 15) is ``in_data[16i+15:16i]``, a BF16 value. Partition *k* takes lanes 2k and 2k+1.
   * - ``in_valid``
     - in
     - 1
     - A beat is present. Idle cycles (``in_valid`` low) may fall anywhere.
   * - ``in_row_end``
     - in
     - 1
     - The beat is the last of its row. Ignored when ``in_valid`` is low.
   * - ``out_data``
     - out
     - 256
     - Output beat, lanes as for ``in_data``. Zero in every cycle in which ``out_valid`` is low.
   * - ``out_valid``
     - out
     - 1
     - A result beat is present. It is driven by edge 21 of the pass-2 beat that produced it.
   * - ``out_row_end``
     - out
     - 1
     - The result beat is the last of its row. Low when ``out_valid`` is low.
   * - ``clk_cfg``
     - in
     - 1
     - Control clock, 10 ns.
   * - ``rst_cfg_n``
     - in
     - 1
     - Control-domain reset, asynchronous, active low.
   * - ``cfg_req``
     - in
     - 1
     - Access request.
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - in
     - 8
     - Register address (word address).
   * - ``cfg_wdata``
     - in
     - 32
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - High for exactly one ``clk_cfg`` cycle to end an access.
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid in the cycle in which ``cfg_ack`` is high. Zero in every other cycle and for writes.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional mode.
   * - ``scan_in``
     - in
     - 36
     - Scan chain inputs. Chain 4k+j is chain j of partition k, chains 32 to 34 are the top's ``clk_core`` chains and chain 35 is its ``clk_cfg`` chain.
   * - ``scan_out``
     - out
     - 36
     - Scan chain outputs, numbered as ``scan_in``.

Stream protocol
---------------

The stream never stalls. A beat is taken at every rising edge of ``clk_core`` at which ``in_valid`` is high. A row is a run of beats ending with a beat that has ``in_row_end`` high. Rows are grouped into tiles of T rows, with T from 1 to 128 taken from the active configuration. A tile is streamed twice, as T rows of pass 1 followed by the same T rows in the same order as pass 2. The next beat after the last pass-2 beat of a tile begins pass 1 of the next tile. The unit counts rows and passes itself, so the stream carries no pass or tile marker.

Pass 1 produces no output. Every pass-2 beat produces one output beat, 21 cycles later: a beat sampled at edge *n* has its result on ``out_data`` from edge *n* + 21 until edge *n* + 22, with ``out_valid`` high and ``out_row_end`` equal to the beat's ``in_row_end``. The latency is the same in both modes.

The compiler that drives the stream must keep the following rules. The unit does not check them, and breaking one gives undefined results for the rows concerned, until the next tile.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Value
   * - Row length
     - From 16 to 512 beats (256 to 8,192 elements). A row has the same length in both passes.
   * - Statistics gap
     - If the last pass-1 beat of row *r* is sampled at edge *e*, the first pass-2 beat of row *r* is sampled at edge *e* + G or later, with G = 112 cycles.
   * - Gamma and beta
     - The gamma and beta of every element of a layer-norm row must be loaded before the tile starts. A load during a tile is allowed, see below.

Control port protocol
---------------------

An access starts at a rising edge of ``clk_cfg`` at which ``cfg_req`` is high and the port is idle. ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` must be held until the access ends. The access ends in the cycle in which ``cfg_ack`` is high. The host must then drive ``cfg_req`` low for at least one cycle before the next access, and the port starts no access until it has seen ``cfg_req`` low. Addresses 0x00 to 0x0F are answered by the control domain alone, and their ``cfg_ack`` is driven by the edge that starts the access. Every other address is carried across to the core domain and back, and a parameter access also waits for a free cycle of the gamma/beta SRAM. At the rated clocks a core-address access is acknowledged at most 8 ``clk_cfg`` cycles after it starts, outside a core reset.

An unmapped address reads as zero and ignores writes. Reserved bits read as zero.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 8 14 46

   * - Addr
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - cfg
     - RO
     - 0x5346_5531
     - Unit identity.
   * - 0x01
     - ``STATUS``
     - cfg
     - RO
     - 0x0000_0001 in a core reset
     - Bit 0 ``CORE_RESET``: 1 while the core domain is in reset (synchronized into ``clk_cfg``). A reset of the control domain alone does not set ``CORE_RESET``.
   * - 0x10
     - ``MODE``
     - core
     - RW
     - 0
     - Bit 0: 0 softmax, 1 layer norm. Pending set.
   * - 0x11
     - ``ROWS``
     - core
     - RW
     - 127
     - Bits 6:0: rows per tile minus one. Pending set.
   * - 0x12
     - ``EPSILON``
     - core
     - RW
     - 0x3727_C5AC
     - FP32 epsilon for layer norm (1e-5). Pending set.
   * - 0x13
     - ``COMMIT``
     - core
     - RW
     - 0
     - Bit 0. Writing 1 marks the pending set complete. Reads 1 until a tile has taken the pending set. Writing 0 has no effect.
   * - 0x14
     - ``ACTIVE``
     - core
     - RO
     - 0x0000_7F00
     - Active set: bit 0 mode, bits 14:8 rows per tile minus one.
   * - 0x15
     - ``ACTIVE_EPSILON``
     - core
     - RO
     - 0x3727_C5AC
     - Active epsilon.
   * - 0x16
     - ``POSITION``
     - core
     - RO
     - 0
     - Bits 6:0 row and bit 8 pass (0 pass 1, 1 pass 2) of the next beat, bits 31:16 number of tiles started (wraps), counting a tile whose first beat has been sampled. Each field changes at edge 1 of the beat that moves it.
   * - 0x20
     - ``PRM_ADDR``
     - core
     - RW
     - 0
     - Gamma/beta address. Bits 1:0 slice, bits 9:2 word, bits 12:10 partition.
   * - 0x21
     - ``PRM_DATA``
     - core
     - RW
     - none
     - A write stores 32 bits at ``PRM_ADDR``, a read returns 32 bits from it. Either then adds 1 to ``PRM_ADDR`` bits 12:0.

Pending and active configuration
--------------------------------

Mode, rows per tile and epsilon are written into a pending set. The active set, which the datapath uses, changes only at the start of a tile. At edge 1 of the first pass-1 beat of a tile, if ``COMMIT`` is 1, the pending set is copied into the active set and ``COMMIT`` is cleared. If ``COMMIT`` is 0, the active set is kept. A host therefore writes the settings in any order, writes ``COMMIT`` last, and then sees ``COMMIT`` read 0 once a tile has taken them.

The registers are sampled at that edge as they stood before it, and the copied mode already applies to the tile's first beat. A write to ``MODE``, ``ROWS`` or ``EPSILON`` performed at the same edge is not copied, and applies at the next commit. A ``COMMIT`` write performed at the same edge leaves ``COMMIT`` at 1, so the pending set is taken again by the next tile. A ``COMMIT`` write that the host has seen acknowledged before the first beat of a tile reaches ``in_data`` is always taken by that tile.

Gamma and beta parameters
-------------------------

Each partition holds the gamma and beta of its two lanes in a 256-word by 128-bit SRAM. Word *w* holds the parameters of beats 2w and 2w+1 of a row, which gives 512 beats (8,192 elements). The element of lane *j* (0 or 1) of partition *k* in beat *b* is element 16b + 2k + j of the row.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Slice
     - Word bits
     - Contents (bits 15:0 gamma, bits 31:16 beta, BF16)
   * - 0
     - 31:0
     - Lane 0, beat 2w
   * - 1
     - 63:32
     - Lane 1, beat 2w
   * - 2
     - 95:64
     - Lane 0, beat 2w+1
   * - 3
     - 127:96
     - Lane 1, beat 2w+1

Writes of slices 0 to 2 are held in a staging register of the partition. A write of slice 3 writes the whole word, slices 0 to 2 from the staging register, and leaves the staging register as it is. A word is therefore loaded by four writes of ``PRM_DATA`` in slice order, which the address increment gives. A read returns the slice from the SRAM. Pass 2 reads the SRAM on even beats of a layer-norm row, and loads and reads use the other cycles. A load that meets a pass-2 read of the same word is ordered freely: the read returns either the old or the new word, never a mix.

Resets
------

Each reset pin passes through a two-stage reset synchronizer of its own domain, so a domain enters and leaves reset two edges after its pin falls or rises. The third edge after the pin rises is the first at which the domain acts on its inputs. A reset of one domain leaves the other domain running.

While a reset takes hold, work already in flight may still appear at the ports: results of pass-2 beats up to the sixth ``clk_core`` edge after ``rst_core_n`` falls, and an acknowledge up to the second ``clk_cfg`` edge after ``rst_cfg_n`` falls. Nothing appears after those edges until the reset ends.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Result
   * - ``rst_core_n`` low
     - Every core register returns to its reset value, including the pending and active sets and ``COMMIT``. The tile in progress is dropped, and the first beat sampled from the third ``clk_core`` edge after ``rst_core_n`` rises begins pass 1 of a new tile. ``out_valid`` is low and ``out_data`` zero until the first result of that tile. The SRAM contents are kept, so gamma and beta need not be loaded again. A staging register that holds part of a gamma/beta word is cleared. ``STATUS.CORE_RESET`` reads 1.
   * - Control access during a core reset
     - An access to a core address is held without acknowledge until the core leaves reset, and is then performed against the reset values and acknowledged. An access that the reset caught in the core domain is performed again after it, so a ``PRM_DATA`` access then uses ``PRM_ADDR`` 0, and a read returns the data of either performance. Addresses 0x00 to 0x0F are answered at once. ``STATUS.CORE_RESET`` follows the core reset two ``clk_core`` edges and two ``clk_cfg`` edges late.
   * - ``rst_cfg_n`` low
     - ``rst_cfg_n`` must be held low across at least two rising edges of ``clk_cfg``. The control domain returns to idle, ``cfg_ack`` and ``cfg_rdata`` are low, and no request is accepted. A request sampled at the first or second ``clk_cfg`` edge after ``rst_cfg_n`` falls may still be accepted and acknowledged. The core domain keeps its registers and its tile. An access that had already been carried to the core domain completes there, but is not acknowledged. The first request accepted is one sampled at the third ``clk_cfg`` edge after ``rst_cfg_n`` rises or later.

Partition ports
---------------

The partition ``sfu_part`` is placed eight times. Every port except the scan ports is registered at the partition edge. The timing below is at the partition's ports, with *n* the edge at which the partition samples a beat at ``in_data``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk_core``
     - in
     - 1
     - Clock.
   * - ``rst_core_n``
     - in
     - 1
     - Synchronized core reset from the top, active low, registered once more inside.
   * - ``in_data``
     - in
     - 32
     - Lane 0 in bits 15:0, lane 1 in bits 31:16. Sampled at edge *n*.
   * - ``out_data``
     - out
     - 32
     - Result of a pass-2 beat, driven from edge *n* + 20. Zero otherwise.
   * - ``seq_valid``
     - in
     - 1
     - The beat sampled at edge *n* is valid. ``seq_*`` of that beat are sampled at edge *n* + 2.
   * - ``seq_row_end``
     - in
     - 1
     - Last beat of its row.
   * - ``seq_pass``
     - in
     - 1
     - 0 pass 1, 1 pass 2.
   * - ``seq_mode``
     - in
     - 1
     - 0 softmax, 1 layer norm.
   * - ``seq_row``
     - in
     - 7
     - Row index within the tile.
   * - ``seq_beat``
     - in
     - 9
     - Beat index within the row.
   * - ``seq_k``
     - in
     - 16
     - The row's shift K for layer norm, the BF16 value of lane 9 in the row's first beat, valid in every beat of the row.
   * - ``chain_in_valid``
     - in
     - 1
     - A row total of the partitions to the west.
   * - ``chain_in_data``
     - in
     - 64
     - Statistics pair, see the chain format.
   * - ``chain_out_valid``
     - out
     - 1
     - Row total including this partition, driven 4 edges after ``chain_in_valid`` was sampled.
   * - ``chain_out_data``
     - out
     - 64
     - Statistics pair.
   * - ``bcast_valid``
     - in
     - 1
     - Write of one row's statistics.
   * - ``bcast_row``
     - in
     - 7
     - Row index.
   * - ``bcast_data``
     - in
     - 64
     - Statistics word.
   * - ``prm_valid``
     - in
     - 1
     - Gamma/beta request to this partition, one cycle.
   * - ``prm_write``
     - in
     - 1
     - 1 write, 0 read.
   * - ``prm_addr``
     - in
     - 10
     - Bits 1:0 slice, bits 9:2 word.
   * - ``prm_wdata``
     - in
     - 32
     - Write data.
   * - ``prm_rdata``
     - out
     - 32
     - Read data, valid with ``prm_ack``, zero otherwise.
   * - ``prm_ack``
     - out
     - 1
     - One cycle, ends the request. Only one request is outstanding at a time.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - 
     - Four scan chains, not registered at the edge.

Chain and statistics formats
----------------------------

A chain token carries the partial statistics of one row. Partition 0 receives an identity token from the top, sampled at edge *e* + 28, where *e* is the edge at which the partition sampled the row's last beat at its ``in_data`` port (edge 1 of that beat at the unit's pins). Partition *k* samples the token at edge *e* + 28 + 5k, and each partition adds its own lanes' partial to it. The partition's own partial for a row must therefore be complete by edge *e* + 28.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - Softmax
     - Layer norm
   * - ``chain_*_data[31:0]``
     - S, the FP32 sum of 2^(x - M)
     - S1, the FP32 sum of x - K
   * - ``chain_*_data[63:32]``
     - M, a 16-bit two's complement integer in bits 47:32, bits 63:48 zero
     - S2, the FP32 sum of (x - K)^2
   * - Identity token
     - M = -32768, S = 0
     - S1 = 0, S2 = 0

The statistics word that the broadcast writes and pass 2 reads holds one row.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Bits
     - Softmax
     - Layer norm
   * - 15:0
     - M, 16-bit two's complement
     - mean, low 16 bits
   * - 47:16
     - R = 1/S, FP32
     - mean, high 24 bits in 39:16
   * - 63:40
     - zero in 63:48
     - rsqrt(var + epsilon)

The layer-norm mean in bits 39:0 is a 40-bit float with the sign in bit 39, an 8-bit exponent (bias 127) in bits 38:31 and a 31-bit fraction in bits 30:0. The rsqrt in bits 63:40 is an unsigned float with an 8-bit exponent (bias 127) in bits 63:56 and a 16-bit fraction in bits 55:40.

The statistics SRAM has one read and one write port. A broadcast write and a pass-2 read of the same row in the same cycle return the old word, which the statistics gap rule prevents.
