Design plan
===========

The ``mmu`` block is the second-level address translation unit of one server core, and each of the chip's 64 cores carries one. The instruction and data L1 TLBs send it their misses. It probes three SRAM arrays and a small array in flops in a five-stage pipeline, answers hits five cycles after acceptance, and hands what misses to a pool of table walkers that read translation tables from the L2. The hypervisor and the operating system reach it through broadcast invalidations and through AXI4-Lite registers. The block also carries one register stage of the core's 552-bit L2-to-L1 fill bus, which crosses it from north to south and has nothing to do with translation.

We build it flat, as one level named ``mmu``, on ASAP7 at 800 MHz. It holds about 45,000 placed cells and twelve SRAM macros. ``WALKERS`` is 6, the largest accepted value, which gave 41,973 cells at placement (runs/walkers.rst) and 45,446 in the routed layout, with its clock trees, port buffers and hold buffers (runs/hold_repair.rst). The first plan said about 50,000; the routed layouts reached 50,167 only while the hold repair padded ends that met their margin, and with that fixed the size is corrected here rather than padded. What is seen at the ports and registers is specified in doc/interface.rst, and this plan does not repeat it. The B1 stepping is an ECO on the routed A0 database and is covered at the end.

Units
-----

The RTL has three units, each with its own owner and files.

.. list-table::
   :header-rows: 1

   * - Unit
     - Top module
     - Contents
   * - Pipeline
     - ``mmu`` (the top)
     - L1 ports and slot arbitration, the lookup pipeline from c to c+5, per-way compare, way select, size-priority merge, permission check, response registers, the 1 GB array, pseudo-LRU state, the invalidation queue and its sweeps, the reset sweep, refill writes, the recent-refill check with replay, and the miss hand-off
   * - Walk unit
     - ``mmu_walk_unit``
     - The miss queue with its waiters, ``WALKERS`` walkers (context read, native and nested radix, hashed), the walk-port arbiter, the walk cache and the guest-to-host cache
   * - Periphery
     - ``mmu_axi_slave``, ``mmu_regs``, ``mmu_fill_stage``, ``mmu_reset_sync``, ``mmu_clock_gate``, ``mmu_sram_256x128``, ``mmu_sram_128x64``
     - AXI4-Lite handshake on ``axi_clk``, registers and counters on ``clk``, the fill-bus stage, the reset synchronizers, and the wrappers of the clock gate and the two SRAMs

Shared types (``request_t``, ``translation_t``, page sizes and fault codes) are in ``mmu_pkg``. ``WALKERS`` is the one sizing parameter, planned at 4 and accepted from 3 to 6.

Pipeline and walk unit
~~~~~~~~~~~~~~~~~~~~~~

The pipeline sends every lookup that misses everywhere, and that no recent refill covers, to the walk unit. The walk unit answers each miss through a pipeline slot of its own. Directions below are those of the walk unit.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``miss_free[4:0]``
     - out
     - Free miss-queue entries (16 in all), from a flop. The pipeline reserves one before it accepts a lookup.
   * - ``miss_valid``, ``miss_request``
     - in
     - One cycle per miss, with its port, id, page, context and access
   * - ``done_valid``, ``done_ready``
     - out, in
     - Handshake for an answer. ``done_ready`` is a registered slot grant, and a handshake in cycle t puts the answer into the pipeline's c+1 stage in t+1.
   * - ``done_request``, ``done_result``
     - out
     - The miss being answered, and the walk's translation or walk fault (codes 1, 3, 4, 5, 6)
   * - ``done_write``
     - out
     - Write ``done_result`` into the arrays in this slot. It is set only for the walk's own miss, on success, when no invalidation came during the walk.
   * - ``inv_accept``, ``inv_kind``, ``inv_context``, ``inv_vpn``
     - in
     - Invalidations as the pipeline accepts them, already qualified by reset and the sweep
   * - ``ctx_base``, ``host_root``
     - in
     - Configuration from the register block
   * - ``sweep_busy``
     - in
     - The reset sweep is running. ``walk_rsp_ready`` is low.
   * - ``walk_*``
     - both
     - The walk port, wired straight to the block's ports
   * - ``ev_walk_done``, ``ev_walk_read``, ``ev_walk_error``
     - out
     - One-cycle pulses for the counters and status

The pipeline owns three rules at this boundary:

- It checks the refills of the last four cycles before it sends a miss, and replays a covered miss through the pipeline instead.
- It applies the waiter's own permission check at c+4 when ``done_result`` carries no fault, exactly as for a hit.
- In the done slot's c+1 it writes the arrays when ``done_write`` is set (array by size, set from the page, way by the probe or the pseudo-LRU victim), and counts that write as a refill for the recent-refill check.

Periphery
~~~~~~~~~

The register block gives the pipeline and the walk unit ``ctx_base[39:0]`` and ``host_root[39:0]``, and takes event pulses (lookup, hit, miss, walk done, fault, invalidation, walk read) and status pulses (invalidation overflow, walk error) in the ``clk`` domain. The AXI slave talks to the register block over a request and response pair between ``axi_clk`` and ``clk``. The two clocks are synchronous, so this pair has no synchronizer and is timed over one ``clk`` period.

The fill stage stands alone between ``fill_in_*`` and ``fill_out_*``. The SRAM wrappers present a plain single-port interface (``ce``, ``we``, ``addr``, ``wdata``, ``rdata``), with read data in the cycle after ``ce`` and unknown after a cycle without it. The clock-gate wrapper takes an enable that already includes its unit's reset, and a test enable.

Lookup pipeline
---------------

One lookup enters per cycle. It comes from either L1 port, a replay, a walk answer or an invalidation. A request accepted in cycle c has its response on its port in cycle c+5.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Place
   * - c
     - Port handshake on the registered grant, request register
     - South strip at the L1 pins
   * - c+1
     - Set index per array, macro address, enables and write data, refill write
     - South strip up the channels to the macros' address pins
   * - c+2
     - Macro read, per-way tag compare, 1 GB compare
     - Channels of the band
   * - c+3
     - Per-array priority way select and hit
     - South mouths of the channels
   * - c+4
     - Size-priority merge, permission check, fault code, pseudo-LRU update
     - South strip under the 4 KB and 64 KB channels
   * - c+5
     - Response register drives the port
     - South strip at the L1 pins

The slot for cycle c+1 is granted at the end of cycle c-1, from registered requests and a round-robin token that favours the port left waiting. The L1 readies are those registered grants. Because of that, an accepted request always owns the next slot, at most one ready is high in a cycle, and no ready depends on an input of the same cycle. Both readies are low in the cycle before a slot that a walk answer, a replay or an invalidation has claimed. A same-cycle valid-to-ready path would have had only 1,250 - 500 - 500 - 40 = 210 ps, and two readies high together would have pushed one lookup to c+6.

A refill is written in its own c+1 slot, so a probe that reads in the next cycle sees it. A probe that read earlier and missed checks the walkers and the refills of the last four cycles before it takes a walker, and is replayed if one covers its page. That loop between a refill and the next probe of its page cannot take another stage. A walker keeps its page until its refill has entered c+1.

Within one array the way select is priority-encoded and takes the lowest hitting way, so two ways that hold one page never OR their entries. Across sizes A0 returns the larger page. The merge keeps room, and a spare place on its scan chain, for the B1 change (see ECO below).

Invalidations queue in order, eight deep, and an overflow becomes one invalidate-all. While any invalidation is queued or in progress both L1 readies are low, so every lookup accepted afterwards sees it. A walk in flight at an invalidation is not restarted, because a stream of invalidations would otherwise starve every long nested walk. It finishes, answers its own miss and its waiters, and writes nothing into the arrays or the two caches. Invalidations also clear the walk cache and the guest-to-host cache as doc/interface.rst gives.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Array
     - Entries
     - Storage
     - Instance holding the macro
   * - 4 KB pages
     - 4 ways x 256 sets
     - 4 x ``fakeram_256x128``
     - ``u_tlb4k_way0`` to ``u_tlb4k_way3``
   * - 64 KB pages
     - 2 ways x 256 sets
     - 2 x ``fakeram_256x128``
     - ``u_tlb64k_way0``, ``u_tlb64k_way1``
   * - 2 MB pages
     - 2 ways x 256 sets
     - 2 x ``fakeram_256x128``
     - ``u_tlb2m_way0``, ``u_tlb2m_way1``
   * - 1 GB pages
     - 16, fully associative
     - flops
     -
   * - Walk cache
     - 128, direct mapped, 128 bits
     - 2 x ``fakeram7_128x64`` side by side, valid bits in flops
     - in the walk unit
   * - Guest-to-host cache
     - 128, direct mapped, 128 bits
     - 2 x ``fakeram7_128x64`` side by side, valid bits in flops
     - in the walk unit

The floorplan finds each large macro by the array and way in its instance name, so those names must keep both. Every macro sits behind its wrapper. The kit ships Liberty but no Verilog model for ``fakeram7_128x64``, so the project writes models of both macros in tb/models. Both macros' Liberty is typical only, so their cells carry a 10% derate in every timing mode.

Figures from the kit that this plan uses:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fakeram_256x128``
     - ``fakeram7_128x64``
   * - Size (LEF)
     - 16.72 x 84.0 um
     - 16.72 x 21.6 um
   * - Area (LEF)
     - 1,404.48 um2
     - 361.15 um2
   * - Signal pins, all on the west edge on M4
     - 267 at 0.288 um pitch
     - 138 at 0.144 um pitch
   * - Clock to output (Liberty, with 10% derate)
     - 218 ps, 240 ps
     - 218 ps, 240 ps
   * - Setup and hold of inputs (Liberty, with 10% derate)
     - 50 ps, 55 ps
     - 50 ps, 55 ps
   * - Clock pin capacitance
     - 25 fF
     - 25 fF

The budgets below round the clock-to-output time up to 220 ps, or 242 ps derated. Note that the Liberty area (1,375.9 and 344.0 um2) is smaller than the LEF's. Every area in this plan uses the LEF.

On both macros the read data pins fill the southern part of the pin edge (up to y = 36.6 um on the large macro), the write data lie above them, and the address, ``we_in``, ``ce_in`` and ``clk`` pins are in the northern 6 um. Read data therefore leave a channel at its south end toward the merge, while the address and the clock enter near its north end.

Translation
-----------

Radix walks follow "When Your LLM Trips the MMU", Part I ("The Foundations Nobody Revisits"), section "Virtual memory is not an abstraction. It is a machine.": the address is split into one index field per level above the 12-bit page offset, and each level is a dependent read from the root down. We walk four levels, with a 13-bit root index (``ea[51:39]``) and 9 bits for each level below. Page sizes follow Part III ("The Memory Hierarchy Nobody Draws on the Whiteboard"), section "The page-size question and why it matters more than you think": a 4 KB base page with 64 KB and 2 MB pages. The specification adds a 1 GB page.

- A leaf at level 3 maps 1 GB, at level 2 maps 2 MB, and at level 1 maps 4 KB, or the aligned 64 KB run of 16 entries when its size bit is set.
- A context table in memory gives each context its mode (radix or hashed), its guest root, and its hash table and page size.
- In nested radix mode every guest-real table pointer, the root and the final page are translated through the host's four-level tables. A walk makes at most 25 reads (the context entry, four guest entries and five host walks of four reads). The walk cache and the guest-to-host cache cut that down.
- In hashed mode the walker hashes the segment ID, the page index and the context's page size into a primary group of eight entries in two lines, reads both lines, and tries the secondary group on a miss.

Each walker owns one miss and has at most one read outstanding, tagged with its number, so the L2 may answer in any order. A miss to a page that a walker is already walking waits for that walk. The formats, the hash and the fault codes are in doc/interface.rst.

Clocks and resets
-----------------

``clk`` runs at 1.25 ns. ``axi_clk`` is made by the core's clock unit by dividing ``clk`` by two, so its rising edges coincide with every other rising edge of ``clk``. The two are one synchronous, related pair. The constraints declare both at their ports in phase and time paths between the clocks over one ``clk`` period. The chip delivers the pair in phase and balances it against the insertion delay of ``clk``, so the AXI4-Lite budgets count from the mean arrival of ``clk``. They are written against the reference register of ``axi_clk`` and widened at each corner by the gap between the two trees' mean arrivals. Only the AXI4-Lite handshake registers are on ``axi_clk``. Configuration registers and counters are on ``clk``.

Each reset port goes through a two-flop synchronizer behind ``mmu_reset_sync`` in its own domain, and then through a short pipeline of replicated reset registers, one per unit, so that no reset net has to reach every flop in one cycle. No flop has an asynchronous reset, because no ASAP7 scan flop has one. The port-to-first-stage wires are bounded at one period of their clock and have no hold check. ``axi_bvalid`` and ``axi_rvalid`` also clear at the first edge that samples ``axi_aresetn`` low, as the AMBA AXI protocol asks of a slave during reset, and that path is bounded in the same way. The synchronized reset holds them low until after the pin rises, so only the pin's fall reaches them.

What a reset of one domain alone does (doc/interface.rst gives the full statement):

- ``axi_aresetn`` drops the AXI4-Lite transaction in flight and keeps every register, counter, translation and walk.
- ``rst_n`` returns the registers to their reset values, clears counters and ``fill_out_valid``, aborts walks, drops queued misses and invalidations, and starts a 256-cycle sweep that makes every entry of the twelve macros and the 1 GB array invalid.
- While the logic behind a port is in reset or in the sweep, the port accepts nothing. The L1 and walk-response readies are low, every AXI4-Lite ready is low while either domain is in reset, and invalidations are ignored, which loses nothing because the sweep clears everything.

Every unit clock gate ORs its unit's synchronous reset into its functional enable. A reset therefore reaches flops behind a gate that would otherwise stay closed, such as the counters after ``rst_n`` alone, or a walker whose busy flop is unknown at power-on.

A synchronous reset erases the record of walk reads in flight. ``rst_n`` must therefore be asserted only together with the reset of the L2's walk-read interface, so that no walk response crosses a core reset and is taken for the answer to a later read with the same id. The integration notes state this rule, and doc/interface.rst repeats it at the walk port.

Modes and scan
--------------

The block has two modes, each with its own constraints:

- ``func``: ``scan_en`` is held at 0, ``clk`` runs at 1.25 ns and ``axi_clk`` at 2.5 ns.
- ``shift``: ``scan_en`` is held at 1 and the tester runs both clocks at 10 ns in phase. Every port has 30% of the period (3 ns) outside.

Scan flops (``SDFH``) replace the plain flops after the floorplan, and eight chains from ``scan_in[i]`` to ``scan_out[i]`` are stitched by location after global placement. Once the clock tree is built, each chain is put in a new order that visits the flops of one clock net together, so that few shift paths cross between leaves and need hold delay (runs/hold_repair.rst). We expected about 8,000 flops; six walkers gave 10,690 registers, so a chain holds about 1,340 and the 5% limit allows about 65 flops between the longest and the shortest chain. We stitch them to within a few flops, so the few flops that B1 adds cannot break the limit. The first synthesis sets the real count.

- A chain that passes from the ``clk`` tree to the ``axi_clk`` tree, or back, gets a lockup latch at the crossing. The ``axi_clk`` flops (about 150, in the upper third of the west strip) are kept together at the end of one chain, so that chain crosses once.
- ``scan_en`` is the test enable of every clock gate, so every gate is open during shift and every chain shifts on every edge.
- The macros are on no chain.
- Clock gating is used throughout. Unit-level gates behind ``mmu_clock_gate`` serve each walker, the fill stage, the counters and the 1 GB array, and synthesis infers register-level gates.

A scan shift simulation through every chain is one of the project's own checks.

Floorplan
---------

Macro area
~~~~~~~~~~

From the LEF sizes:

- 8 x 16.72 x 84.0 um = 8 x 1,404.48 um2 = 11,235.8 um2
- 4 x 16.72 x 21.6 um = 4 x 361.15 um2 = 1,444.6 um2
- total 12,680.4 um2, of which the eight large macros take a width of 8 x 16.72 = 133.76 um

Core outline
~~~~~~~~~~~~

The starting utilization counts standard cells (after scan) and macros over the core area. The outline of the block (its die) is 1.4 wide to 1 high, and the core keeps a margin m = 1.08 um on every side. For a standard-cell area S:

- the core area is A = (S + 12,680.4 um2) / 0.52,
- the die height h solves (1.4 h - 2m) (h - 2m) = A, and the die width is 1.4 h,
- the core is W = 1.4 h - 2m wide and H = h - 2m high, after rounding H to whole rows (0.27 um) and W to whole sites (0.054 um).

We expect S between 8,000 and 10,000 um2. The first synthesis replaces this estimate, and with it every figure in the table below. At RTL freeze the outline was computed in the same way from the netlist, and flow/settings.tcl now holds the die and the core as fixed figures.

.. list-table::
   :header-rows: 1

   * - S (estimate)
     - Core area
     - W x H
     - Channel
     - North and south strips
     - Middle third
   * - 8,000 um2
     - 39,770 um2
     - 236.36 x 168.21 um
     - 15.65 um
     - 42.1 um
     - 56.1 to 112.1 um
   * - 9,000 um2
     - 41,693 um2
     - 242.03 x 172.26 um
     - 17.07 um
     - 44.1 um
     - 57.4 to 114.8 um
   * - 10,000 um2
     - 43,616 um2
     - 247.70 x 176.31 um
     - 18.48 um
     - 46.2 um
     - 58.8 to 117.5 um

The channel narrows by about 0.14 um for every 100 um2 less of cells. The placement at six walkers (runs/walkers.rst) measured S = 7,074 um2, and the floorplan script gave a 232.47 x 166.05 um die, a 230.31 x 163.89 um core and 14.1 um channels, where the worst demand counted below takes a little over half of the tracks. The middle third of the height then runs from 55.4 to 110.7 um.

Band and strips
~~~~~~~~~~~~~~~

Two 84 um macros cannot stand one above the other in a 168.2 um core with room for anything else, so the eight large macros form one band across the middle of the height, east of a west strip 40 um wide.

- The band holds four facing pairs. In each pair the west macro is mirrored (MY) and the east one is R0, so both pin edges face the channel between them, and the backs of neighbouring pairs abut. The band runs to the east edge of the core, so the channel width is (W - 40 - 133.76) / 4, which is 15.65 um in the smallest core of the table. From west to east the channels serve 4 KB ways 0 and 1, 4 KB ways 2 and 3, 64 KB ways 0 and 1, and 2 MB ways 0 and 1.
- Each channel holds the two ways' compare logic and the c+2 registers, with rows kept 1.08 um from the macro edges. That leaves 13.4 um of rows, or about 1,100 um2 per channel, of which we expect the compare, the registers and the hold buffers of the macro inputs to use about 150 um2. The channels are limited by routing and pin access, not by area.
- The south strip under the band holds the L1 port registers, arbitration, the merge, the pseudo-LRU state and the 1 GB array. The L1 pins sit on the south edge under the first three pairs.
- The north strip above the band holds the walkers, the walk port, the miss queue and the four small macros in two facing pairs (8.64 um channels) at the east end of the north edge. The walk port pins lie west of them.
- The west strip carries the fill bus as a straight north-south corridor on M5 and M7, with its register stage in the middle third of the height, and the west-edge logic (AXI4-Lite, registers and counters, invalidation queue).

Vertical tracks through one channel in the smallest core, against the most that could cross its middle (both macros' read data, write data, address and enables, if all their logic stood at one end):

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks in 15.65 um
     - Usable
   * - M3 (0.036 um pitch)
     - 434
     - 217, half left to the cells' own wiring
   * - M5 (0.048 um)
     - 326
     - 303, after the power straps
   * - M7 (0.064 um)
     - 244
     - 212, after the M7 power straps
   * - Total
     - 1,004
     - 732, against at most 2 x (93 + 93 + 8 + 2) = 392 signals

That is about 54% in the worst arrangement. The pins themselves are the harder part: the 93 used read pins of each macro leave on M4 at 0.288 um pitch from both sides of one channel, so pin access is where we expect the first routing trouble. The first placement's congestion map and the router's pin-access result settle it.

Pins
~~~~

Pin counts from the port list of ``mmu``, by edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - In
     - Out
     - Pins
   * - North
     - Walk port
     - 518
     - 51
     - 569
   * - North
     - Fill bus in
     - 552
     - 0
     - 552
   * - South
     - Instruction L1
     - 68
     - 61
     - 129
   * - South
     - Data L1
     - 68
     - 61
     - 129
   * - South
     - Fill bus out
     - 0
     - 552
     - 552
   * - West
     - Clocks and resets
     - 4
     - 0
     - 4
   * - West
     - Scan
     - 9
     - 8
     - 17
   * - West
     - Invalidations
     - 51
     - 0
     - 51
   * - West
     - AXI4-Lite
     - 65
     - 41
     - 106
   * - East
     - none
     -
     -
     - 0

That is 1,121 pins on the north edge, 810 on the south edge and 178 on the west edge, 2,109 in all. North and south pins use the vertical layers (M5 at 0.048 um, M7 at 0.064 um), west pins the horizontal ones (M4 at 0.048 um, M6 at 0.064 um). We keep at least two tracks between pins, the pin placer's own default, so that every pin has room for its via.

.. list-table::
   :header-rows: 1

   * - Group
     - Span in the smallest core
     - Pitch available
     - Need at two tracks
   * - Fill bus, north and south
     - 40 um west strip
     - 0.072 um
     - 53.0 um on M5 alone, so split: 276 on M5 (26.5 um) and 276 on M7 (35.3 um)
   * - Walk port
     - 111.2 um, from the west strip to the small macros
     - 0.195 um (4.1 M5 tracks)
     - 54.6 um
   * - L1 ports
     - 145.3 um, under the first three pairs
     - 0.563 um (11.7 M5 tracks)
     - 24.8 um
   * - Invalidations
     - lower third of the west edge, 54.8 um clear of the corner
     - 1.07 um
     - 4.9 um
   * - Clocks, resets, scan
     - middle third, 56.8 um
     - 2.7 um
     - 2.0 um
   * - AXI4-Lite
     - upper third, 54.8 um clear of the corner
     - 0.52 um (10.8 M4 tracks)
     - 10.2 um

Only the fill bus is short of room. Its 552 pins cannot stand in 40 um on M5 alone, so even bits go on M5 and odd bits on M7, each layer at two tracks. Each ``fill_in`` bit sits straight above its ``fill_out`` bit, and the corridor between them is straight on the same layers.

Timing budgets
--------------

Every budget is for setup at SS (0.63 V, 100 C). The clock period is 1,250 ps (``axi_clk`` 2,500 ps) and the setup uncertainty 40 ps. Port delays are the specification's, counted from the mean clock arrival at the port registers. For flops we take the ASAP7 LVT scan flop (``SDFHx1``) at 20 to 40 ps of slew and 3 to 6 fF, which gives about 85 ps from clock to output and 30 ps of setup. The macros carry their 10% derate (242 ps from clock to output, 55 ps setup). The last column takes the 5% derate of the data path off what is left.

.. list-table::
   :header-rows: 1

   * - Path
     - Period
     - Outside
     - Start
     - End
     - Left
     - At 5% derate
   * - c: L1 inputs to request register
     - 1,250
     - 500
     - 0
     - 30
     - 680
     - 648
   * - c+1: request register to macro inputs
     - 1,250
     - 0
     - 85
     - 55
     - 1,070
     - 1,019
   * - c+1: walk answer register to macro write data
     - 1,250
     - 0
     - 85
     - 55
     - 1,070
     - 1,019
   * - c+2: macro outputs to compare register
     - 1,250
     - 0
     - 242
     - 30
     - 938
     - 893
   * - c+3, c+4, slot grant, walkers: flop to flop
     - 1,250
     - 0
     - 85
     - 30
     - 1,095
     - 1,043
   * - c+5: response register to L1 outputs
     - 1,250
     - 500
     - 85
     - 0
     - 625
     - 595
   * - Walk port inputs
     - 1,250
     - 680
     - 0
     - 30
     - 500
     - 476
   * - Walk port outputs
     - 1,250
     - 680
     - 85
     - 0
     - 445
     - 424
   * - Invalidation inputs
     - 1,250
     - 560
     - 0
     - 30
     - 620
     - 590
   * - Fill bus in to fill register
     - 1,250
     - 625
     - 0
     - 30
     - 555
     - 529
   * - ``fill_in_valid`` to the fill stage's clock gate
     - 1,250
     - 625
     - 0
     - 65
     - 520
     - 495
   * - Fill register to fill bus out
     - 1,250
     - 625
     - 85
     - 0
     - 500
     - 476
   * - AXI4-Lite inputs (``axi_clk``)
     - 2,500
     - 1,125
     - 0
     - 30
     - 1,305
     - 1,243
   * - AXI4-Lite outputs (``axi_clk``)
     - 2,500
     - 1,125
     - 85
     - 0
     - 1,250
     - 1,190
   * - Between ``clk`` and ``axi_clk``
     - 1,250
     - 0
     - 85
     - 30
     - 1,095
     - 1,043

All times are in ps, and each "left" is the period less the uncertainty, the outside delay, the start and the end. Some rows lose a little more:

- A port path loses whatever its register's clock lies early (inputs) or late (outputs) of the mean arrival. We hold the port registers within 30 ps of the mean.
- The fill stage's clock gate sees the clock before the flops behind it, by its own share of the tree (about 50 ps), so its enable has about 445 ps.
- Paths between the two clocks lose the skew between their trees.

The tightest logic is at the walk port (424 ps out, 476 ps in). Walk requests should leave from flops with no logic after them, and the 512-bit response should land in a register before any walker looks at it. The c+2 stage has the most room after its compare, which helps if the way select grows.

Hold is checked at FF with 10 ps of uncertainty. The macro inputs need 55 ps of hold after the derate, and most of them are driven straight from flops, so we expect hold buffers on most of the 1,396 macro inputs (8 x 138 and 4 x 73, counting address, enables and used or tied data). If the timing repair after the clock tree adds more than about 1,000 cells for them, the tree builder gets the macro clock pins about 40 ps early instead, which the c+2 budget gains and the c+1 budget can lose. That choice must be made in the clock-tree run, because the tree is frozen for the ECO. The routed layout needed hold delay on only 29 macro inputs, so the macro clocks stay on the tree's own arrival (runs/hold_repair.rst). Most of the remaining hold cells are one delay cell on each input port that reaches a flop, because inputs have a minimum delay of 0 against the mean clock arrival.

Power grid
----------

The grid has five levels:

- Rails on M1 and M2 along the rows.
- Straps on M5 (0.12 um) and M6 (0.288 um), each net every 5.4 um, over cells and macros alike. The macros bring their supplies on M4, which the M5 straps cross.
- Straps on M7 (0.544 um), each net every 10.8 um.
- A mesh on M8 and M9, each net a 1.92 um strap every 6.4 um, which carries the block's supply pins on M9.
- Signals stay on M1 to M7, and M8 and M9 carry only power.

Each via layer joins straps of two adjacent layers: M5 to M6, M6 to M7, M7 to M8 and M8 to M9, with cut pitches of 0.078 um on V6 and V7 and 0.114 um on V8, which the rules allow. We don't stack vias from M5 straight to M8. Such a stack leaves M6 and M7 landings as tall as the M8 strap, over the 0.64 um that those layers allow across their direction. The grid generator also leaves a stack out wherever the other net's M6 strap lies under the M8 strap, and that cut the VDD mesh off from the straps below for 25 um along the north edge (``runs/grid_1.rst``).

The limit is 2.5% per rail at the typical corner (0.70 V), which is 17.5 mV on VDD and on VSS. The block is flat, and we take its feed points at assumed core bumps directly above it, one pad per rail every 50 um on M9, not along the whole strap length. The drop from the package to those bumps belongs to the chip, so the whole 2.5% is the block's share only if the chip puts its bumps there. The integration notes state that.

VDD pads sit on a 50 um grid starting 25 um from the south-west corner of the core, and VSS pads on the same grid shifted 25 um in both directions. The two nets' bumps thus form one staggered array with 35 um between nearest neighbours. We take each pad as a 16 um square, about half that spacing, as is usual for bumps at this pitch, which leaves 9 um between pads of the two nets. A pad feeds every M9 strap of its net that lies under it across the strap's whole width (two or three straps), along the pad's full height. The feed points tile those straps in squares of the strap's width, and ``scripts/power_sources`` writes them from the layout. The smallest core has 15 VDD pads and 12 VSS pads.

The power was first an estimate: 8 x 3.0 + 4 x 1.2 = 28.8 mW for the macros by the specification's figures and 10 mW for the cells. Sign-off counts more. Each macro draws its Liberty power (2.28 mW) on top of the specification's figure, so the macros take 56.2 mW. With 9.8 mW of cells in the third sign-off run, that is 66.0 mW or 94 mA per rail at TT, and the solve below uses that run's power map. A small macro then draws 9.6 uW/um2, a large one 3.8 uW/um2, against 0.37 uW/um2 for the cells.

The mesh takes most of the drop. We solve it as a resistive sheet on a 1 um grid of the routed core, with the routed design's power map and 0.40 ohm per square on M7, M8 and M9, the figure that sign-off uses. The worst point is in the north band beside the small macros, 39 um north of the top row of VDD pads.

.. list-table::
   :header-rows: 1

   * - Mesh, each net
     - Feed at each bump
     - Worst VDD
     - Worst VSS
   * - 1.6 um every 6.4 um on M8 and M9
     - one 1.6 um square
     - 16.0 mV
     - 11.2 mV
   * - 1.6 um every 6.4 um on M8 and M9
     - 16 um pad
     - 8.3 mV
     - 3.7 mV
   * - 1.92 um every 6.4 um on M8 and M9, 0.544 um every 10.8 um on M7 (chosen)
     - 16 um pad
     - 6.1 mV
     - 3.0 mV

M8 and M9 carry no signals. Their straps stay under the 2.0 um width limit and keep 1.28 um apart, above the 1.0 um that the rules ask between wide wires. The M7 straps take about 13% of the M7 tracks.

The sheet leaves out the crowding of current in the one strap next to a point feed, and the stacks that the grid generator had left out. With both, the third sign-off run measured 39.1 mV where the sheet gives 16.0 mV. Static drop of one rail at the worst point, by level, over a small macro:

.. list-table::
   :header-rows: 1

   * - Level
     - Basis
     - Drop
   * - M7, M8 and M9
     - the sheet above
     - 6.1 mV
   * - Vias from M8 to M6
     - 175 cuts at each M7 and M8 crossing, 28 at each M6 and M7 crossing, 0.8 mA a crossing
     - 0.3 mV
   * - M6 straps
     - 1.3 ohm/um, fed every 10.8 um, 74 uA/um over a small macro
     - 1.4 mV
   * - Vias from M6 to M5
     - two bar cuts (5.9 ohm) at each crossing, 0.4 mA a crossing
     - 2.4 mV
   * - M5 straps
     - 3.9 ohm/um, fed every 5.4 um, 74 uA/um
     - 1.1 mV
   * - Total
     -
     - 11.3 mV of 17.5 mV

Sign-off measured 9.3 mV (1.32%) on VDD and 5.8 mV (0.83%) on VSS on the routed design at 67.4 mW (``runs/grid_1.rst``). The worst VDD point lies over the walk cache's macro, and that figure replaces this table.

Clock tree
----------

Both clocks enter on the west edge at mid-height, on M6, next to each other and beside the fill register stage. Clock routing uses M4 to M7.

- The ``clk`` tree serves about 8,000 flops, the clock gates and the twelve macro clock pins. Each macro clock pin (25 fF, as much as about 50 flop clock pins) is a sink of the tree from the start, on a leaf driver of its own, and the tree builder balances it with the flops. Hung on a shared leaf later, one pin would move that leaf by about 45 ps at SS and push its slew past the limit, and the tree is frozen for the ECO.
- The large macros' clock pins lie at the north ends of the channels, two per channel, and the small macros' at the north edge. The tree reaches them through the north strip and the channels.
- The ``axi_clk`` tree serves the AXI4-Lite handshake flops in the upper third of the west strip. It is balanced against the ``clk`` tree, because the crossings between the two are timed over one period.
- Clock slew at the register clock pins must stay within 60 ps at the typical corner, and the port registers within 30 ps of their mean arrival at every corner.
- Unit gates sit near the root of their subtrees, so that each gate's enable sees as little of the tree as possible.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Held by
   * - Core clock
     - 800 MHz at SS (0.63 V, 100 C), setup uncertainty 40 ps, hold 10 ps at FF too
     - limits, timing check
   * - AXI4-Lite clock
     - 400 MHz, ``clk`` divided by two, synchronous
     - limits, timing check
   * - Scan shift
     - 100 MHz on both clocks
     - limits, shift mode
   * - L1 ports
     - 500 ps in, 500 ps out
     - limits
   * - Walk port
     - 680 ps in, 680 ps out
     - limits
   * - Invalidations
     - 560 ps in
     - limits
   * - Fill bus
     - 625 ps in, 625 ps out
     - limits
   * - AXI4-Lite
     - 1,125 ps in, 1,125 ps out
     - limits
   * - Modes
     - functional and scan shift
     - constraints per mode
   * - Scan chains
     - 8, within 5% of each other in length
     - own check
   * - Clock gating
     - throughout, with ``scan_en`` as test enable
     - RTL, synthesis
   * - Threshold voltages
     - SLVT at most 35% of cells, LVT free
     - own check
   * - Outline
     - 1.4 wide to 1 high, 52% starting utilization
     - own floorplan check, die-area goal from RTL freeze
   * - Pin edges
     - north: walk port, fill in. south: L1 ports, fill out. west: invalidations, AXI4-Lite, clocks, resets, scan
     - own floorplan check
   * - Layers
     - signals on M1 to M7, M8 and M9 for power
     - limits
   * - Static IR drop
     - 2.5% per rail, with 3.0 mW per ``fakeram_256x128`` and 1.2 mW per ``fakeram7_128x64``
     - limits, IR check
   * - Hit latency
     - at most 5 cycles
     - bench figure ``bench_max_hit_latency_cycles``
   * - Throughput
     - one lookup per cycle
     - bench figure ``bench_lookups_per_cycle``
   * - Size
     - about 45,000 placed cells and 12 macros (45,446 routed at six walkers, runs/hold_repair.rst; first planned at 50,000)
     - own size check
   * - B1 ECO
     - at most 150 cells added and 400 moved, macros, pins, grid and clock tree frozen
     - B1 configuration
   * - Spare cells
     - about 1% of the placed cells, no point of the standard-cell area farther than about 25 um from a cluster, every kind in every cluster, flops on both clocks
     - own target check
   * - B2 ECO
     - no cell added, removed, resized or moved, fill kept, pins, outline and clock tree frozen, every layer held that the change can leave alone
     - B2 configuration, own layer comparison

ECO
---

For B1 a lookup that hits in two page sizes becomes a miss sent to a walker and sets ``STATUS.DOUBLE_HIT``, which A0 reserves and reads as zero, and the walk that it starts is marked, so that its refill removes the doubled entries (doc/interface.rst, Double hits in B1). The first estimate was about 50 gates and two flops in the merge. The removal, which the review of the rule kept (doc/design_review.rst, row 21), takes the change to ten flops and 141 cells with the ECO stage's slew repair (runs/relayout.rst):

- The four c+4 hit registers drop their hit when two sizes hit, and a new flop carries that condition to c+4. Everything behind c+4 (merge, pseudo-LRU, replay, counters, responses) keeps A0's logic, so the ECO touches none of it. The paths into those registers had over 700 ps of setup slack at SS.
- The double-hit event flop at c+5, the sticky status bit and the stepping field of ``ID`` in the register block.
- The mark rides in bits 1:0 of the miss queue leader's link field, which a leader never uses: bit 0 marks the walk and bit 1 says that the double hit took in the 1 GB array. That takes a flop at c+4 and one at c+5 for the 1 GB bit, two in the queue's arrival register and one beside ``victim1`` at c+1.
- The marked refill's c+1 slot writes every way of the page's sets (each way's write enable and the valid bit of its write data). If its double hit took in the 1 GB array, the refill's slot empties that array through its invalidate-all input in cycle c, one cycle before the write, so that a 1 GB answer stays. The lookup whose 1 GB compare comes in the cycle after that clear read the SRAM sets before the purge, so two more flops carry the clear to its c+3, where its hits are dropped as for a double hit. Clearing only the page's 1 GB entries took about 95 cells (doc/design_review.rst, rows 34 and 35).

The RTL change is the patch eco/b1_rtl.patch, and the bench's is eco/b1_tb.patch; ``make b1-sources`` applies both to a copy, so rtl/ and tb/ stay A0's and make still rebuilds A0. The ECO itself is a script on A0's routed database (eco/eco.mk). It synthesizes the patched copy as A0 is synthesized, and ``scripts/eco_patch`` matches the B1 netlist against A0's routed one by simulation at the registers, ports and macro pins, so that only logic with no counterpart in A0 is added and the rest is reused. ``flow/eco.tcl`` then places the new cells beside what they connect to with every other cell locked, puts each new flop on an existing clock leaf next to it and into the nearest scan chain, and routes only the changed nets.

B2, a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~

B2 adds ``CTRL.DOUBLE_HIT_OFF``, which answers double hits as A0 does (doc/interface.rst, The B2 switch). In RTL it is one flop in the register block, its write and read-back, the ``ID`` stepping, and one gate that keeps the c+3 drop of the B1 rule off while the bit is set; ``STATUS.DOUBLE_HIT`` keeps the ungated condition. The change is the patch eco/b2_rtl.patch on the B1 copy, with eco/b2_tb.patch for the bench, and ``make b2-sources`` builds it.

B2 is made on B1's routed database without a new cell, so that only metal masks change. ``scripts/eco_patch`` finds the patch between B1's routed netlist and the synthesized B2 copy as it does for B1. ``scripts/spare_map`` then rebuilds each new cell from the spare kinds, for the least depth first and the fewest spares second, takes each cell's spares from one cluster within 90 um, turns the new register into a free spare flop of its clock, buffers long or heavy nets with spare buffers, and leaves a removed cell in place with its output cut. ``flow/eco_metal.tcl`` reconnects the spares on B1's database. The changed nets are then routed in a session of their own (``flow/eco_metal_route.tcl``), which reads the layout with every other net as special wiring, so that the router neither moves them nor reaches above M5, and ``scripts/hold_wiring`` splices the new wires back. ``flow/eco_metal_finish.tcl`` times the result, writes it out and fails on any cell added, removed, resized or moved. ``scripts/layer_changes`` compares the wiring with B1's layer by layer.

The patch touches seven endpoints: the new register, the four c+3 hit registers and the read data of ``CTRL`` bit 2 and of the ``ID`` stepping. In cells it is 20 new cells and 7 cells whose outputs are cut. On spares it takes 77: 54 for the logic and the flop and 23 buffers and inverters on the long nets, the new flop's output among them, in 13 of the 33 clusters. 144 nets are routed again, on M2 to M5. A changed net that only gains pins keeps its wiring, and its new pins are routed as branches to its kept wires. The wire above M5 of a net that must be routed anew is taken over by a changed net of two pins that runs the same way. The splice joins a branch that ends inside such a wire's cut-back end to that end with a short wire and a patch of the layer's least area. M6 to M9 and V5 to V8 therefore stay as B1 has them, and a B2 spin changes M1 to M5 and V1 to V4 (runs/b2_eco.rst, runs/relayout.rst).

On the spare base the B1 patch adds 141 cells, removes 2 and resizes 1 A0 cell that drives a changed net, where the stage's repair needed a stronger driver, and moves none (runs/relayout.rst).

Spare cells
-----------

The block ships in 64 copies, so a fix after tape-out should cost metal masks only. The base carries a fabric of spare cells for that, sized from the changes that it must absorb:

- B2, one control bit that turns the B1 rule off: one flop on ``clk`` with its write enable, reset and read-back, a gate on the c+3 drop and the changed ``ID`` constant, about ten gates in the west strip and at the channel mouths.
- A fix of about 40 gates and 4 flops anywhere in the standard-cell area, placed within about 50 um of its logic, so that its wires stay short enough for the routing layers that a metal fix may change.

The fabric is built from units. A unit holds two ``INVx2``, a ``NAND2x1``, a ``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, an ``AOI22x1``, an ``XOR2x1``, a ``BUFx2``, an ``HB2xp67`` delay cell and one ``SDFHx1`` scan flop, all in RVT. The kit has no mux cell, so a mux is an ``AOI22`` with an inverter. The buffer and the delay cell serve slew and hold repair on the changed nets, since a metal fix cannot add a cell. Each cluster holds one unit and a ``TIELO`` and a ``TIEHI`` cell, whose nets hold every spare input. What is left of 1.2% of the cells placed when the fabric is inserted, after the timing-driven global placement and before repair and the clock trees, goes in whole units to the clusters with the most placed cells around them. Repair and the trees add cells after that, which leaves the fabric at about 1% of the routed layout's cells.

Clusters are placed by ``flow/spares.tcl`` after the timing-driven global placement. It samples the rows every 2 um, less the macros and their halos, lays sites on a 44 um grid, moves each site to the centre of the points that it serves (three rounds, each site then put on its nearest point) and adds a site at the farthest point until no point is more than 24 um from a site. A site of the 44 um grid alone reaches about 31 um in the open and about 30 um in the 40 um strips, and the sites added at the farthest points bring the standard-cell area to 33 clusters, two for each channel between the macros and the rest in the strips. Every spare is named ``spare_NN_KIND_K`` (``spare_NN_tielo`` and ``spare_NN_tiehi`` for the ties), so the ECO and the checks find them by name. A cluster that lands in the fill stage's region joins its placement group, since the legalizer keeps all other cells out of it.

Spare flops follow the register count of each clock: 90 of the 10,732 functional registers are on ``axi_clk``, which gives one spare on that tree, in the cluster nearest the AXI4-Lite logic, and the others on ``clk``. Each spare flop's ``CLK`` is on its clock port's net before the tree is built, so the tree builder takes it as a sink like any other flop, and it joins the scan chain after the nearest register of its clock whose scan output feeds another register, in the chain with the fewest spares so far. The chains stay within 0.15% of each other.

Spare inputs are on the tie nets and their outputs are open. The gates, ties and tie nets are ``dont_touch`` from their insertion and the flops from the chain reordering after the tree, so no repair resizes, buffers or removes them.

With the fabric, A0 has 473 spares among 45,929 placed cells (1.03%): 37 units in 33 clusters, four clusters holding two. No point of the rows is more than 24.8 um from a cluster centre, as placed. ``scripts/check_targets`` reports count, mix, flop clocks and reach on the placed and the routed DEF, and fails on a cluster short of a kind, a share outside 0.8% to 1.5% or a point farther than 25 um (``runs/spare_fabric.rst``).

The 1 GHz grade
---------------

The ``mmu-1g`` level is B2's function laid out on a base of its own and closed at 1 GHz at SS (0.63 V, 100 C). Its RTL is rtl/ with the B1 and B2 patches, eco/1g_design.patch gives its design.json the new periods and names its settings and functional SDC, and its bench is B2's. The base keeps A0's outline, macros and their places, pin edges, fill-bus stage, power grid, tree settings and spare fabric. ``make 1g-place`` and ``make 1g-gds`` build it in build/1g from flow/settings_1g.tcl, which sources A0's settings and changes only the functional constraints (constraints/mmu_1g_func.sdc). The limits are signoff/mmu-1g.limits.toml.

- ``clk`` runs at 1.0 ns and ``axi_clk`` at 2.0 ns, still ``clk`` divided by two and synchronous to it. Shift stays at 10 ns, and the uncertainty at 40 ps for setup and 10 ps for hold.
- Each interface keeps the share of its clock's period that the 800 MHz budgets give it: L1 ports 400/400 ps, walk port 544/544 ps, invalidations 448 ps, fill bus 500/500 ps and AXI4-Lite 900/900 ps on ``axi_clk``.
- Macro power for the drop check is the 800 MHz figure times 1.25, 3.75 mW per ``fakeram_256x128`` and 1.5 mW per ``fakeram7_128x64``. The limit stays 2.5% per rail.

Budgets at 1 GHz
~~~~~~~~~~~~~~~~

The rows and the method are those of Timing budgets, with the same flop (85 ps from clock to output, 30 ps setup) and macro (242 ps and 55 ps, derated) figures. The clock period is 1,000 ps (``axi_clk`` 2,000 ps).

.. list-table::
   :header-rows: 1

   * - Path
     - Period
     - Outside
     - Start
     - End
     - Left
     - At 5% derate
   * - c: L1 inputs to request register
     - 1,000
     - 400
     - 0
     - 30
     - 530
     - 505
   * - c+1: request register to macro inputs
     - 1,000
     - 0
     - 85
     - 55
     - 820
     - 781
   * - c+1: walk answer register to macro write data
     - 1,000
     - 0
     - 85
     - 55
     - 820
     - 781
   * - c+2: macro outputs to compare register
     - 1,000
     - 0
     - 242
     - 30
     - 688
     - 655
   * - c+3, c+4, slot grant, walkers: flop to flop
     - 1,000
     - 0
     - 85
     - 30
     - 845
     - 805
   * - c+5: response register to L1 outputs
     - 1,000
     - 400
     - 85
     - 0
     - 475
     - 452
   * - Walk port inputs
     - 1,000
     - 544
     - 0
     - 30
     - 386
     - 368
   * - Walk port outputs
     - 1,000
     - 544
     - 85
     - 0
     - 331
     - 315
   * - Invalidation inputs
     - 1,000
     - 448
     - 0
     - 30
     - 482
     - 459
   * - Fill bus in to fill register
     - 1,000
     - 500
     - 0
     - 30
     - 430
     - 410
   * - ``fill_in_valid`` to the fill stage's clock gate
     - 1,000
     - 500
     - 0
     - 65
     - 395
     - 376
   * - Fill register to fill bus out
     - 1,000
     - 500
     - 85
     - 0
     - 375
     - 357
   * - AXI4-Lite inputs (``axi_clk``)
     - 2,000
     - 900
     - 0
     - 30
     - 1,030
     - 981
   * - AXI4-Lite outputs (``axi_clk``)
     - 2,000
     - 900
     - 85
     - 0
     - 975
     - 929
   * - Between ``clk`` and ``axi_clk``
     - 1,000
     - 0
     - 85
     - 30
     - 845
     - 805

The uncertainty and the flop and macro times do not shrink with the clock, so every row loses more than its 20% share. Flop-to-flop paths keep 805 ps after the derate, less the tree's skew between their ends (the flops of the first 1g layout span 24.7 ps at SS, runs/grade_1g_study.rst) and the 5% derate on the branches that the two ends do not share. The c+2 row keeps 655 ps. The ``clk`` and ``axi_clk`` trees share no branch inside the block, so a crossing between them can lose about 61 ps (28.7 ps of skew and about 32 ps of derate at SS in the same layout), and that row keeps about 744 ps. The AXI4-Lite rows keep over 900 ps.

A port row also loses its register's offset from the mean clock arrival, up to the 30 ps that we hold the port registers to, and the 5% derate on that register's clock branch (about 16 ps of the 323 ps mean arrival at SS). With the 30 ps taken off, the tightest rows are the walk port outputs at about 285 ps, the fill stage's clock gate at about 296 ps, the fill register to the fill bus out at about 327 ps and the walk port inputs at about 338 ps. The gate row takes off 80 ps, because the gate sees the clock about 50 ps before its flops and those flops may lie 30 ps early of the mean. The first 1g sign-off run measured 14.2 ps of port skew at SS (runs/signoff_1g_1.rst).

Path classes
~~~~~~~~~~~~

We timed the routed layouts of A0 (release 1.1) and of B2 (its ECO on that base) against the 1 GHz constraints, with the flow's parasitics and ``scan_en`` held at 0 as sign-off holds it, and then the first 1g layout in the same way (runs/grade_1g_study.rst). The same timing at 1,250 ps gives the first column, so a class's loss is the clock's alone. These figures read a little below sign-off's (A0's worst is +113.9 ps here and +122.0 ps in runs/signoff_11.rst).

.. list-table::
   :header-rows: 1

   * - Path class (worst end)
     - At 1,250 ps
     - A0 at 1,000 ps
     - B2 at 1,000 ps
     - 1g layout
   * - ``walk_rsp_id`` into the walk response registers
     - +113.9 (A0)
     - -0.1
     - -0.1
     - +52.6
   * - B1's link bit into the 1 GB array's clock-gate enable
     - +78.0 (B2)
     - \-
     - -172.0
     - +120.3
   * - c+1: macro address, enables and write data
     - +252.2 (A0)
     - +2.2
     - -74.3
     - +163.1
   * - Macro read to the c+2 compare
     - +578.8 (A0)
     - +328.8
     - +332.7
     - +311.4
   * - c+4 merge into the response registers and pseudo-LRU state
     - +297.4 (A0)
     - +47.8
     - +45.6
     - +129.3
   * - Walker address arithmetic into ``read_address``
     - +173.8 (A0)
     - -76.2 (63 ends)
     - -76.2 (63)
     - +77.3
   * - Walk cache valid bits
     - +202.4 (A0)
     - -47.6 (122 ends)
     - -49.9 (127)
     - +73.4
   * - Guest-to-host cache valid bits
     - +231.1 (A0)
     - -18.9 (39 ends)
     - -19.8 (42)
     - +111.7
   * - AXI4-Lite read data into ``axi_rdata``
     - +623.2 (A0)
     - +348.2
     - -9.7
     - +412.3
   * - Whole layout: worst slack, failing ends
     - +113.9, 0 (A0)
     - -76.2, 335
     - -172.0, 491
     - +52.6, 0

Slacks are in ps at SS. Figures that cross a macro are estimates, since its Liberty is typical only. The flow's own extraction of the 1g layout gives +49.1 ps on the same ``walk_rsp_id`` path.

- ``walk_rsp_id`` into the walk response registers was A0's worst path at 800 MHz and stays the grade's worst. It is a walk port input, which keeps 368 ps, so it loses only 250 - 136 = 114 ps, and A0's layout already misses by 0.1 ps. ``walk_rsp_id`` selects the owning walker's entry choice and hash key (``vsid``, ``pidx``) ahead of the register, about 280 ps from the pin to the register. The 1g layout meets it with +52.6 ps, with SLVT cells in that select, and the line itself still lands in a register before any walker looks at it.
- B1's link bit into the 1 GB clock-gate enable runs from the miss queue's ``current`` register through the ECO's cells to a gate that sees the clock about 140 ps before the flops that launch it. With the gate's 65 ps of setup, the enable has (1,000 - 40 - 85 - 65) / 1.05 - 140 = about 631 ps. On B2's base at 1 GHz it misses by 172.0 ps, because the ECO placed its cells beside A0's frozen logic, and A0's own enable of that gate keeps only +9.0 ps. In the 1g base the B1 and B2 logic is synthesized and placed with the rest, and the same enable meets with +120.3 ps. The gate stays near the root of its subtree, as the clock plan asks, and pays for that with its enable's time.
- The c+1 macro inputs lose 250 ps and the c+1 row keeps 781 ps. A0's layout keeps +2.2 ps. B2 misses by 74.3 ps on the marked refill's write enable, B1's logic again, and the 1g layout meets the class with +163.1 ps.
- The macro read to the c+2 compare keeps over 300 ps in every layout. In the 1g layout the read and the compare take about 344 ps of the row's 655 ps (+311.4 ps), so the c+2 stage needs nothing. The worst end of the compare registers (+207.5 ps in the 1g layout) is on a path that starts at a flop, not at a macro, and so falls in the flop-to-flop row.
- The c+4 merge, a flop-to-flop path with 805 ps, keeps only +47.8 ps in A0's layout, from the 1 GB hit register through the size priority to the response registers. The 1g netlist, synthesized for 1,000 ps, gives +191.7 ps at the response registers and +129.3 ps at the pseudo-LRU update.
- The walkers hold most of the failing ends of A0's layout at 1 GHz (335 in all, 122 of them walk cache valid bits and 63 ``read_address`` bits). The address arithmetic from ``table_page`` to ``read_address`` is a chain of full adders, about 880 ps of logic against the row's 805 ps and already on SLVT, so it needs a netlist built for the new period rather than repair on A0's. The 1g synthesis reached its 1,000 ps target with 0 ps to spare by its own estimate, and the placement repair took the layout from -406.9 ps, at a walk cache valid bit, to +35.8 ps. The 1g layout meets ``read_address`` with +77.3 ps, the walk cache valid bits with +73.4 ps and the guest-to-host cache valid bits with +111.7 ps.
- AXI4-Lite read data has the most room: +348.2 ps into ``axi_rdata`` from ``axi_araddr``, +471.9 ps across from the ``clk`` register block over one ``clk`` period and +846.9 ps at the ``axi_rdata`` outputs in A0's layout. B2 misses by 9.7 ps on the read-back of ``CTRL`` bit 2, which runs from a spare flop through spare gates and buffers in five clusters. The 1g base has no such path and keeps +412.3 ps.

The classes that fail at 1 GHz on the 800 MHz layouts are either B1's and B2's ECO paths, placed on a frozen base, or paths of A0's netlist, most of them in the walk unit, that need a netlist synthesized for 1,000 ps. Neither calls for a new stage, so the 5-cycle hit latency and the refill loop stay as they are.

Means
~~~~~

Figures of the first 1g layout here and below are from runs/grade_1g_study.rst.

- Threshold voltages. The repair swaps threshold voltage by slack, so SLVT goes only where a path is short of time. We plan about 5% SLVT, against the 35% limit, because that is what the first 1g layout needed to close: 4.9% (2,373 of 48,345 cells) and 9.4% LVT, against 3.7% SLVT in A0. We set no lower cap of our own. In the kit's typical Liberty the mean SLVT cell leaks 9.4 nW against 0.1 nW for RVT, so even the whole 35% would cost under 0.2 mW at TT, and the limit, not power, bounds the share.
- Sizing. The placement repair of the first layout resized 26,324 cells (9,512 up, 5,274 down, 11,538 by threshold voltage) and added 709 buffers. The routed utilization is 54.7%, against 54.2% in A0.
- Port registers stay where A0 has them, beside their pins: the walk port registers in the north strip, the L1 registers in the south strip, the fill stage in the middle third of the west strip and the invalidation and AXI4-Lite registers at the west edge. Inputs go into registers with at most a select in front, and outputs leave from flops. Their clocks stay within 30 ps of the mean arrival.
- Floorplan. The grade takes A0's die (232.47 x 166.05 um) and core (230.31 x 163.89 um) as they stand in flow/settings.tcl, and needs no change inside them or at the edges. Its starting utilization is 52.1%, from 6,993 um2 of cells after scan and 12,680 um2 of macros in that core (``scripts/check_targets`` on the first 1g layout, runs/signoff_1g_1.rst). The 52% target is given to the unit, so the check accepts 51.5 to 52.5%. The first 1g layout used A0's macro places, 14.1 um channels, strips and pin edges, routed with no overflow, and its worst paths are logic depth in the walkers and the walk port decode, not wire.
- Clock tree. The settings are A0's (leaves of at most 32 pins, a 40 ps slew aim, the macro clock pins on leaves of their own, the ``axi_clk`` root delay). In the first 1g layout ``clk`` reaches its flops at 306.8, 323.3 and 331.5 ps (least, mean, most) at SS, 234.3, 247.0 and 257.7 ps at TT and 192.2, 203.8 and 216.2 ps at FF, and the macros at 324.3 ps on average at SS. ``axi_clk`` arrives at 335.5 ps at SS, 12 ps after the ``clk`` mean, and the worst clock slew at TT is 31.4 ps. The latency is about a third of the period, but a path pays for it only through the 5% derate on the branches that its two ends do not share and, at the unit gates, in the enable's time.
- Useful skew. We plan none. The tree builder may spend skew on timing within its 30 ps bound (``clock_skew`` in flow/cts.tcl), and the flops of the first 1g layout span 24.7 ps at SS within it.

Size, power and drop
~~~~~~~~~~~~~~~~~~~~

The 1g synthesis gave 40,491 cells and 10,741 registers, against A0's 40,254 and 10,732, which is B1's eight flops and B2's one. Repair and the tree bring that to 48,345 placed cells with the spare fabric in the first 1g layout (47,856 as the flow counts them, against 45,278 for A0), so we expect about 48,000 placed cells and about 5% SLVT. The layout of release 1.2, whose scan reorder walks the whole chains, took 1,186 fewer hold delay cells and has 47,470 placed cells and 5.1% SLVT (runs/signoff_1g_2.rst). Release 1.3's layout, whose inputs are held to 6 ps more, has 47,568 placed cells and 4.1% SLVT (runs/signoff_1g_3.rst). The present layout, with the mended RTL, a hold margin of 7 ps and inputs held to 8 ps more, has 47,130 placed cells and 6.5% SLVT (runs/signoff_17.rst).

Power is estimated from A0's 67.1 mW at TT on the workload at 800 MHz (runs/signoff_11.rst). Each macro draws its Liberty power (2.28 mW at 800 MHz) on top of the specification's figure, and sign-off's Liberty power scales with the clock. The cells took the other 10.9 mW in A0, leakage included, and we scale them with the clock and with the cell count as the flow counts it (47,856 against 45,278, a ratio of 1.057). The SLVT cells beyond A0's share add under 0.02 mW of leakage, which the table leaves out.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - At 1 GHz
   * - Eight ``fakeram_256x128``
     - 8 x (3.75 + 2.85) mW
     - 52.8 mW
   * - Four ``fakeram7_128x64``
     - 4 x (1.5 + 2.85) mW
     - 17.4 mW
   * - Cells
     - 10.9 mW x 1.25 x 1.057
     - 14.4 mW
   * - Total
     -
     - 84.6 mW, against 67.1 mW

The grid is A0's, so the static drop scales with the current, by 84.6 / 67.1 = 1.26. From A0's 1.40% on VDD and 0.83% on VSS (runs/signoff_11.rst) we expect about 1.8% (12.3 mV) on VDD and 1.05% (7.3 mV) on VSS, against 2.5% (17.5 mV). The worst VDD point stays over the walk cache's macro, whose power rises by the same 1.25. The first 1g sign-off run measured 83.8 mW at TT on the workload (macros 69.9 mW, leakage 1.6 mW) and drops of 1.64% (11.5 mV) on VDD and 1.03% (7.24 mV) on VSS (runs/signoff_1g_1.rst). The present layout gives 83.4 mW, 1.72% (12.1 mV) on VDD and 1.03% on VSS (runs/signoff_17.rst). These remain estimates, since the macros draw only what their Liberty and the specification's figures give.

Spare fabric
~~~~~~~~~~~~

The 1g base already holds B2, so its fabric serves one later fix. It stays at about 1% of the placed cells, as Targets sets it. The unit of Spare cells serves as it is (ten RVT gates, among them a buffer and a delay cell, and one scan flop), since B2's mapping drew on every kind but the ``XOR2`` and the delay cell. The reach of 24 um serves too, and on A0's floorplan it gives the same 33 clusters, two in each channel and the rest in the strips.

A fix takes more spares than it has new cells, because the spare mapper builds each cell from the spare kinds and buffers the long nets. B2's 20 new cells took 77 spares, about four a cell: 54 for the logic and the flop and 23 buffers and inverters, in 13 of the 33 clusters (runs/relayout.rst). Counted that way, four clusters (40 gates and 4 flops) hold a fix of about 13 new cells and 4 flops. On the first 1g layout the four nearest clusters lie within 50 um of 88% of the points of the rows and within 75.5 um of every point, the worst at the core's south-west corner, as on A0 (75.7 um). A fix of about 40 new cells draws about 13 units, which the spare mapper takes from clusters up to its 90 um limit, with longer wires, as B2 drew on 13 clusters.

``flow/spares.tcl`` takes 1.2% of the cells placed when it runs, after the timing-driven global placement and before repair and the trees. In the first 1g layout that was about 40,500 cells, or 486 spares. The 33 clusters of one unit and two ties take 429 of them, and the other 57 give five whole units to the clusters where the placed cells are densest. The fabric thus holds 484 spares, 38 units in 33 clusters with 38 flops (one on ``axi_clk``), which is 1.00% of the 48,345 placed cells of the routed layout. No point of the rows is farther than 24.7 um from a cluster (``scripts/check_targets`` on the first 1g layout, runs/grade_1g_study.rst).

Estimates and the runs that replace them
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Estimate
     - Used for
     - Replaced by
   * - Standard-cell area of 8,000 to 10,000 um2
     - core outline, channel width, strips
     - the first synthesis (runs/walkers.rst)
   * - About 8,000 flops
     - chain length, clock sinks
     - the first synthesis
   * - Channel tracks and pin access
     - band and channel width
     - the first placement (runs/first_placement.rst)
   * - Hold buffers on the macro inputs, macro clock arrival
     - clock plan
     - the clock-tree stage (runs/clock_tree.rst)
   * - 10 mW of cell power, 11.3 mV of drop
     - power grid
     - measured 11.1 mW of cells and 9.3 mV on VDD (runs/grid_1.rst)

Timing figures that rest on the macros' typical-only Liberty are estimates, however they are derated.

RTL freeze
----------

The RTL is frozen at commit 718c675. The first pass to GDS and sign-off called for the RTL changes that came before it (the walk response taken only for a read the L2 has accepted, hits and misses counted by the first probe, the AXI4-Lite readies closed on the AXI reset alone, six walkers), and with them the bench covers 100% of the RTL's lines and 99.6% of its branches, and catches 29 of 30 mutants and 17 of 20 in control logic. From here on, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

After the freeze, the second review of the plan (doc/design_review.rst, rows 16 to 20) changed the RTL twice. Commit 2fe6ddf added the ``rsp_use_once`` outputs of both L1 ports, from one bit per port and id (row 18), and the flag that turns address invalidations into context invalidations after a walk has cached a guest page as smaller entries (row 16). They add 2 ports and 41 flops (32 for the ids, 2 response bits, one per walker and the flag) with their gates. Commit 6c98407 resets the configuration registers one ``clk`` cycle after the AXI side, so that the AXI4-Lite readies are closed before any register is in reset (row 20), with one more flop.

At 52% starting utilization and 1.4 to 1, the frozen RTL gives a die of 232.47 x 166.05 um, 38,601.6 um2, with a core of 230.31 x 163.89 um (37,745.5 um2) inside a 1.08 um margin (runs/signoff_3.rst). That die area is the figure for a goal on ``die_area_um2`` in the locked limits.
