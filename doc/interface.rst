Interface specification
=======================

The ``mmu`` block translates the effective addresses of L1 TLB misses into real page numbers. It takes requests from the instruction and data L1 TLBs, answers hits five cycles after acceptance, and sends misses to ``WALKERS`` table walkers (planned 4, accepted 3 to 6) that read translation tables through the walk port. It also carries one register stage of the core's L2-to-L1 fill bus. This document gives everything that is seen at the ports and registers. Names in ``code`` are ports, registers or fields.

All ports except the clocks, the resets and the AXI4-Lite ports are sampled and driven on the rising edge of ``clk``. The AXI4-Lite ports are on ``axi_clk``, which is ``clk`` divided by two, with its rising edges on every other rising edge of ``clk``.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - Core-domain reset, active low, asynchronous at the port
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` divided by two
   * - ``axi_aresetn``
     - in
     - 1
     - AXI-domain reset, active low, asynchronous at the port
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode; also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs (0 in the RTL; the chains are stitched in the layout)

L1 request and response ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are two identical ports, ``l1i_`` (instruction) and ``l1d_`` (data). Only the prefix differs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - A lookup request is present
   * - ``req_ready``
     - out
     - 1
     - The block accepts the request in this cycle (driven from a flop)
   * - ``req_ea``
     - in
     - 52
     - Effective address; bits 11:0 are the page offset and are not used
   * - ``req_context``
     - in
     - 8
     - Context (address space) number
   * - ``req_access``
     - in
     - 3
     - Access type, see `Access types`_
   * - ``req_id``
     - in
     - 4
     - Request tag, returned with the response
   * - ``rsp_valid``
     - out
     - 1
     - A response is present (one cycle); there is no ready
   * - ``rsp_id``
     - out
     - 4
     - Tag of the request that this answers
   * - ``rsp_rpn``
     - out
     - 40
     - Real page number of the page base, in 4 KB units, with the bits below the page size zero
   * - ``rsp_size``
     - out
     - 2
     - Page size: 0 = 4 KB, 1 = 64 KB, 2 = 2 MB, 3 = 1 GB
   * - ``rsp_attr``
     - out
     - 8
     - Storage attributes from the leaf entry
   * - ``rsp_fault``
     - out
     - 1
     - The request faulted; ``rsp_rpn``, ``rsp_size`` and ``rsp_attr`` are then 0
   * - ``rsp_fault_code``
     - out
     - 3
     - Fault code, see `Fault codes`_; 0 when ``rsp_fault`` is 0
   * - ``rsp_use_once``
     - out
     - 1
     - The answer serves this access but must not be kept, because an invalidation arrived after the request was accepted or the translation is smaller than its guest leaf, see `Answers that must not be kept`_

Walk port
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``walk_req_valid``
     - out
     - 1
     - A line read is requested
   * - ``walk_req_ready``
     - in
     - 1
     - The L2 accepts the read
   * - ``walk_req_addr``
     - out
     - 46
     - Line address, real address bits 51:6
   * - ``walk_req_id``
     - out
     - 3
     - Number of the walker that reads (0 to ``WALKERS``-1)
   * - ``walk_rsp_valid``
     - in
     - 1
     - A line is returned
   * - ``walk_rsp_ready``
     - out
     - 1
     - The block accepts the line; high whenever the core domain is out of reset and the sweep is over
   * - ``walk_rsp_data``
     - in
     - 512
     - The line; byte 0 of the line is bits 7:0
   * - ``walk_rsp_id``
     - in
     - 3
     - The ``walk_req_id`` of the read that this answers
   * - ``walk_rsp_error``
     - in
     - 1
     - The read failed; the data is ignored

Fill bus, invalidations
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fill_in_valid``
     - in
     - 1
     - Fill bus valid from the north
   * - ``fill_in_data``
     - in
     - 551
     - Fill bus data from the north
   * - ``fill_out_valid``
     - out
     - 1
     - ``fill_in_valid`` one cycle later
   * - ``fill_out_data``
     - out
     - 551
     - ``fill_in_data`` of the last cycle in which ``fill_in_valid`` was high
   * - ``inv_valid``
     - in
     - 1
     - An invalidation is present (one cycle); there is no ready
   * - ``inv_kind``
     - in
     - 2
     - 0 = address, 1 = context, 2 = all, 3 = all
   * - ``inv_context``
     - in
     - 8
     - Context of an address or context invalidation
   * - ``inv_ea``
     - in
     - 40 (51:12)
     - Page address of an address invalidation

The fill bus is 552 bits wide with its valid. The data flops load only in a cycle in which ``fill_in_valid`` is high, because that valid gates their clock. ``rst_n`` clears ``fill_out_valid`` and leaves the data.

AXI4-Lite
~~~~~~~~~

A 32-bit AXI4-Lite slave with a 12-bit byte address: ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``. There are no protection signals. Address bits 1:0 are ignored. Write address and write data may arrive in either order or together; the write completes when both have been accepted. One write and one read may be in progress at a time, and each channel follows the AXI rules (valid never waits for ready, and a source holds valid and its payload until the handshake).

Lookups
-------

Handshake and timing
~~~~~~~~~~~~~~~~~~~~

A request is accepted in a cycle in which ``req_valid`` and ``req_ready`` are both high. The requester holds ``req_valid`` and the payload stable until the request is accepted. ``req_ready`` comes from a flop and never depends on an input in the same cycle, so at most one of ``l1i_req_ready`` and ``l1d_req_ready`` is high in a cycle. A ready may be high while its valid is low; that slot is then lost.

The lookup pipeline takes one request per cycle. When both ports hold ``req_valid`` the readies alternate, so each port gets every other cycle and the block accepts one lookup per cycle in total. A port that holds ``req_valid`` while the other does not gets the ready in every cycle that no walk answer, replay or invalidation claims, so that port alone reaches one lookup per cycle. Both readies are low in a cycle that precedes a pipeline slot taken by a walk completion, a miss answer or an invalidation, while an invalidation is queued or in progress, while a lookup could not get a miss-queue entry, and during reset and the reset sweep.

A request accepted in cycle c that hits has its response on the same port in cycle c+5, with ``rsp_valid`` high for that one cycle. Hits on one port leave in the order of acceptance. A miss is answered later, when its walk is done, on the port that it came from, and responses of misses may overtake each other and hits. The L1 TLB tells them apart by ``rsp_id``, so it must not send a request with an id whose earlier request on that port is still unanswered. The block answers each accepted request exactly once, unless a core reset comes first.

Access types
~~~~~~~~~~~~

``req_access[1:0]`` is 0 for a load, 1 for a store, 2 for an instruction fetch; 3 is not a legal access type. ``req_access[2]`` is 1 for a privileged access and 0 for a user access.

A translation allows the access when the leaf grants it: a load needs R, a store needs W, a fetch needs X, and a user access also needs U. A privileged access ignores U. An illegal access type is answered in cycle c+5 with fault 7, whatever the arrays hold, and counts as neither a hit nor a miss. A permission fault is not a walk fault: the translation is still held in the arrays, and the next request to the page is checked with its own access type.

Fault codes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - none
     - no fault
   * - 1
     - not present
     - an entry of the guest or native radix walk with V clear, a leaf at the root level, or a level-1 entry that is not a leaf
   * - 2
     - permission
     - the translation exists but does not allow the access
   * - 3
     - hashed miss
     - no entry matches in the primary or the secondary group
   * - 4
     - read error
     - a walk read returned ``walk_rsp_error``
   * - 5
     - host fault
     - in a nested walk, the host tables have no valid translation for a guest-real address
   * - 6
     - bad context
     - the context table entry has V clear, or a hashed context names the 1 GB page size
   * - 7
     - bad access
     - ``req_access[1:0]`` is 3

Translation
-----------

Memory formats are little-endian. A walk reads whole 64-byte lines. A 64-bit entry *i* of a line is bits 64 *i* + 63 to 64 *i* of ``walk_rsp_data``; a 128-bit entry *i* is bits 128 *i* + 127 to 128 *i*.

Context table
~~~~~~~~~~~~~

Every walk starts with the context table entry of the request's context. The table holds 256 entries of 16 bytes at real address ``CTX_BASE`` x 4096; the entry of context *n* is at byte offset 16 *n*.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - V
     - Entry valid; clear gives fault 6
   * - 1
     - HASHED
     - 0 = radix tables, 1 = hashed page table
   * - 2
     - NESTED
     - Radix only: the guest tables and pages are at guest-real addresses, translated through the host tables
   * - 4:3
     - HSIZE
     - Hashed only: the context's page size (0 = 4 KB, 1 = 64 KB, 2 = 2 MB; 3 gives fault 6)
   * - 9:5
     - HTABSIZE
     - Hashed only: log2 of the number of 128-byte groups, 0 to 24
   * - 55:16
     - ROOT
     - Radix only: page number of the root table (64 KB aligned; bits 3:0 are ignored), guest-real when NESTED
   * - 111:72
     - HTAB
     - Hashed only: real page number of the hashed page table, aligned to its size
   * - others
     - 
     - Ignored

Radix tables
~~~~~~~~~~~~

A radix walk has four levels. The root table (level 4) has 8,192 entries indexed by ``ea[51:39]``; the tables of levels 3, 2 and 1 have 512 entries each, indexed by ``ea[38:30]``, ``ea[29:21]`` and ``ea[20:12]``. A table entry is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - V
     - Valid
   * - 1
     - L
     - Leaf; otherwise the entry points at the next table
   * - 2
     - S
     - At level 1: the leaf maps the aligned 64 KB run of 16 entries that holds it
   * - 3
     - R
     - Read allowed
   * - 4
     - W
     - Write allowed
   * - 5
     - X
     - Execute allowed
   * - 6
     - U
     - User access allowed
   * - 15:8
     - ATTR
     - Storage attributes, returned in ``rsp_attr``
   * - 55:16
     - RPN
     - Page number of the next table (4 KB aligned) or of the page
   * - others
     - 
     - Ignored

A leaf at level 3 maps 1 GB, at level 2 maps 2 MB, and at level 1 maps 4 KB, or 64 KB when S is set. The RPN bits below the page size are ignored. A leaf at level 4, a level-1 entry without L, or any entry on the path with V clear gives fault 1.

Nested radix
~~~~~~~~~~~~

When NESTED is set, ROOT and every table RPN of the guest walk are guest-real page numbers, and so is the RPN of the guest leaf. The guest-real address of each guest entry that the walk reads, and the guest leaf's page, are translated through the host tables before use, so the 16 pages of a guest root table may lie anywhere in real memory. The host walk is a four-level radix walk with the same format, rooted at real page ``HOST_ROOT`` (its entry *i* is at ``HOST_ROOT`` x 4096 + 8 *i*, and the table need not be 64 KB aligned), not nested, with permissions ignored. A host walk that finds an entry with V clear, a leaf at level 4 or a level-1 entry that is not a leaf gives fault 5. The translation of the guest leaf's page takes the smaller of the guest and host page sizes. Its R, W and X are the AND of the guest and host leaves' bits, its U and ATTR are the guest's. A walk makes at most 25 reads: the context entry, four guest entries, and four host walks for the root and three table pointers plus one for the page.

Hashed page table
~~~~~~~~~~~~~~~~~

When HASHED is set the walker looks up one page size, HSIZE. The segment ID is ``VSID = {context, ea[51:28]}`` (32 bits). The page index ``PIDX`` is ``ea[27:12]`` for 4 KB, ``ea[27:16]`` for 64 KB and ``ea[27:21]`` for 2 MB, zero-extended to 16 bits. The hash is

``HASH = VSID ^ {14'b0, HSIZE, PIDX}`` (32 bits),

the primary group number is ``HASH`` and the secondary group number is ``~HASH``, each taken modulo 2\ :sup:`HTABSIZE`. Group *g* is the 128 bytes at real address ``HTAB`` x 4096 + 128 *g*: two lines of four 16-byte entries each.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - V
     - Valid
   * - 1
     - H
     - 0 = placed by the primary hash, 1 = by the secondary
   * - 3:2
     - SIZE
     - Page size
   * - 4
     - R
     - Read allowed
   * - 5
     - W
     - Write allowed
   * - 6
     - X
     - Execute allowed
   * - 7
     - U
     - User access allowed
   * - 15:8
     - ATTR
     - Storage attributes
   * - 47:16
     - VSID
     - Segment ID
   * - 63:48
     - PIDX
     - Page index
   * - 103:64
     - RPN
     - Real page number (bits below the page size ignored)
   * - others
     - 
     - Ignored

An entry matches when V is set, H equals the group it is found in (0 in the primary, 1 in the secondary), SIZE equals HSIZE, and VSID and PIDX equal the request's. The walker searches the primary group's first line, then its second, then the secondary group's two lines, and takes the first match in that order (entry 0 to 3 of a line). It may read the second line of a group after a match in the first, so a read error there may or may not fault. No match gives fault 3.

Walk port
~~~~~~~~~

A read request holds ``walk_req_valid``, ``walk_req_addr`` and ``walk_req_id`` until ``walk_req_ready`` takes it. Each walker has at most one read outstanding, and ``walk_req_id`` is its number, so responses may return in any order and at any distance. A walker that issued a read waits for its response however long it takes. ``walk_rsp_ready`` is high whenever the core domain is out of reset and the reset sweep is over. A response whose id has no read outstanding is not expected and is ignored.

Integration rule: ``rst_n`` is asserted only together with the reset of the L2's walk-read interface and the resets of both L1 TLBs, and only while the fill bus carries no beat or together with the resets of the caches that the bus fills, so no walk response crosses a core reset, no L1 waits for an answer that the reset dropped, and no cache waits for a fill beat that the cleared ``fill_out_valid`` dropped. A synchronous reset erases the record of reads in flight, so a response that did cross one could be taken as the answer to a later read.

Arrays, misses and ordering
---------------------------

Lookup arrays
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Array
     - Organization
     - Set index
     - Tag
   * - 4 KB
     - 4 ways x 256 sets, SRAM
     - ``ea[19:12]``
     - ``ea[51:20]``, context
   * - 64 KB
     - 2 ways x 256 sets, SRAM
     - ``ea[23:16]``
     - ``ea[51:24]``, context
   * - 2 MB
     - 2 ways x 256 sets, SRAM
     - ``ea[28:21]``
     - ``ea[51:29]``, context
   * - 1 GB
     - 16 entries, fully associative, flops
     - none
     - ``ea[51:30]``, context

A successful walk writes its translation into the array of its page size. Each way is one 128-bit word of a 256 x 128 SRAM:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 8:1
     - context
   * - 40:9
     - tag (upper bits zero for the 64 KB and 2 MB arrays)
   * - 80:41
     - RPN of the page base
   * - 88:81
     - ATTR
   * - 92:89
     - R, W, X, U (bit 89 is R)
   * - 93
     - smaller than its guest leaf (see `Large guest pages on small host pages`_)
   * - 127:94
     - zero

Replacement is tree pseudo-LRU: three bits per 4 KB set, one per 64 KB and 2 MB set, and 15 bits for the 1 GB array. A hit updates the bits of its set in the array whose entry it returns and in no other array, a lookup with an illegal access type updates none, and a refill updates them in its own pipeline slot, so back-to-back refills to one set take different ways. A hit of a lookup accepted in cycle c updates the bits at the end of c+4. A refill takes its victim from the bits as they are at the end of r-5, a hit that lands then included, and updates them at the end of r-4, where r is the cycle in which the answer of its walk's first miss leaves. When a hit and a refill update one set in the same cycle, the hit is applied first, so the refilled way is the most recently used. The sweep and every invalidate-all clear the bits, and in B1 a marked refill that empties the 1 GB array clears its tree. The tree's victim is the way that its bits point at: bit 0 picks the pair (0 = ways 0 and 1), bits 1 and 2 the way within the pair, and a use points them away from the way used. The 1 GB array's 15 bits form the same tree over 16 entries, node *n* having children 2 *n* + 1 and 2 *n* + 2, so refills from empty go to entries 0, 8, 4, 12 and so on. A refill writes the way that already holds the page if the probe of its miss saw one, otherwise the pseudo-LRU victim.

When a lookup hits in more than one page size, the larger page is returned. Within one array the lowest hitting way is taken. Two ways can hold one page only when two walks of different 4 KB pages of one large page were in flight together; both then hold the same translation.

In the B1 stepping a lookup that hits in more than one page size is not answered from the arrays (see Double hits in B1). B2 has a control bit that turns that rule off (see The B2 switch).

Double hits in B1
~~~~~~~~~~~~~~~~~

A0 and B1 differ only in this rule. Two page sizes hold one page when software changed a page's size without the invalidation that it owes, or when a 64 KB run of level-1 entries mixes leaves with and without S. B1 trusts neither entry and asks the tables again.

Any probe of a lookup with a legal access type, a second look after a refill included, that hits in two or more of the four arrays is a double hit. A hit in the 1 GB array together with a smaller size counts, as do three or four sizes and two ways of one array together with another size. From that probe on the lookup is handled exactly like a miss: it leaves the pseudo-LRU bits as they were, is looked up again if a refill whose translation maps its address was written after its probe read the arrays, and otherwise waits for a walk of its 4 KB page or starts one. It is answered from that walk, with its own permission check, like any other miss, or as a hit if its second look hits in one size. Like every lookup it counts once, in ``CNT_HIT`` or ``CNT_MISS`` by its first probe, so a double hit on its first probe counts as a miss. A lookup with an illegal access type is answered with fault 7 as in A0 and is never a double hit.

A double hit sets ``STATUS.DOUBLE_HIT`` whether or not its walk succeeds. For a lookup accepted in cycle c the bit is set at the end of a cycle from c+5 to c+7 (later for a second look), and a STATUS read whose address is taken after that reads it as 1. The bit stays set until software writes 1 to it or a core reset clears it. A write of 1 clears it in one ``clk`` cycle of the ``axi_clk`` cycle in which the write is carried out. A double hit whose setting falls in that ``axi_clk`` cycle may leave the bit set or clear; one whose setting comes earlier is cleared, and one whose setting comes later sets it again.

A double hit that starts a walk marks it. The refill slot of a marked walk removes every entry that maps the double hit's 4 KB page, and more, before it writes the translation:

- In each of the three SRAM arrays every way of the set that the page's address indexes is written. The pseudo-LRU victim of the translation's own size gets the translation, whether or not another way of that set held the page, and every other way is written invalid, so other pages that share those sets are dropped as well.
- If the double hit's probe hit in the 1 GB array, the whole 1 GB array is emptied, the entries of every context included, and its pseudo-LRU bits are cleared. Nothing else changes: the walk cache, the guest-to-host cache, the flag of `Large guest pages on small host pages`_, ``CNT_INV`` and ``STATUS.INV_OVERFLOW`` stay as they are. If the probe did not hit in the 1 GB array, that array is left alone.
- In the SRAM arrays only the pseudo-LRU bits of the set that receives the translation are updated, as for any refill.

Let r be the cycle in which the answer of the walk's first miss leaves. The refill's slot is accepted in cycle r-5. The SRAM sets, and a 1 GB translation, are written at the end of cycle r-4, like any refill. The 1 GB array is emptied at the end of cycle r-5, so a 1 GB translation of the walk itself stays. A lookup accepted in cycle r-4 or later sees both the purge and the clear. One accepted in cycle r-6 reads the SRAM sets before the purge but compares the 1 GB array after the clear, so none of its hits is taken, in any size. It is handled as a miss, counts as one if this was its first probe, and is looked up again if the refill maps its address, or else walked. One accepted in cycle r-7 or earlier sees neither, so it finds a doubled page in both sizes and may hit a 1 GB entry that the clear removes. Walk answers never take two pipeline slots in a row, so no other refill is written in the cycle of the clear. Hits of lookups that read the 1 GB array before the clear can update its tree after it, so which 1 GB entry a later refill replaces is left free until the next invalidate-all or sweep.

Emptying the whole 1 GB array needs no logic for each entry, which keeps the change within the ECO's cell limit. Other 1 GB pages then cost a walk each, once for each marked walk whose double hit took in the 1 GB array. Such double hits come back only while the tables or a stale cache entry keep giving the region's pages in another size, so a 64 KB run that mixes leaves with and without S, which doubles pages without a 1 GB entry, never empties the array.

A probe of that 4 KB page accepted after that slot hits in one size, unless a later refill of the page writes another size or a later marked refill empties the 1 GB array that holds it. Other 4 KB pages of the same large page keep their own entries, so each of them may be a double hit once more and is cleaned up by its own marked walk. A marked walk that faults, or that goes stale at an invalidation, writes nothing, like any other walk, so the entries stay and the next lookup of the page is a double hit again. A double hit that finds a walk of its page already under way waits for it and does not mark it. That walk's refill writes only its own size, and the next lookup of the page may be a double hit that starts a marked walk of its own.

No double hit loops. Every miss that reaches the walk unit is answered by the walk that it started or waited for. A lookup is looked up again only after a new refill of its page lands after its last read, and such refills come from distinct walks, so the number of second looks is bounded. A page that is looked up without pause is answered from one walk after another while its entries are doubled, and from the arrays once a marked walk has succeeded, until its entry is removed again.

The B2 switch
~~~~~~~~~~~~~

B2 is B1 with one control bit, ``CTRL.DOUBLE_HIT_OFF`` (bit 2). It resets to 0, so a B2 block out of reset answers lookups exactly as B1 does, and only ``ID`` differs. While the bit is 1, a double hit is answered as A0 answers it: the larger page is returned at c+5 with its own permission check, the pseudo-LRU bits are updated as for any hit (see Lookup arrays), it counts in ``CNT_HIT``, and no walk is started, so no walk is marked and nothing is purged. A refill of the page written after such a probe does not change its answer. ``STATUS.DOUBLE_HIT`` still records every double hit while the bit is 1, at the same cycles as in B1, so software can see that doubled pages exist while the rule is off. A lookup with an illegal access type is answered with fault 7 whatever the bit, and a lookup accepted in cycle r-6 of a marked refill that empties the 1 GB array is handled as a miss whatever the bit (see Double hits in B1).

Each probe, a second look included, reads the bit once, in its own cycle c+3, and is handled from then on by the value that it read. The bit takes a written value at the end of the ``clk`` cycle two cycles before the first cycle of the write response. With b the first ``clk`` cycle in which ``axi_bvalid`` is high for the write, the first probe of a lookup accepted in cycle b-5 or earlier reads the old value, and that of a lookup accepted in b-4 or later reads the new one.

A write of the bit changes nothing that is already under way:

- A double hit that read 0 has been turned into a miss. It waits for or starts its walk and is answered from it, and a walk that it started stays marked. Setting the bit afterwards does not cancel the mark, so that walk's refill purges the page's sets, and the 1 GB array where its double hit took it in, as in B1.
- A double hit that read 1 is answered at c+5, even if the bit is cleared before then.
- A lookup that is looked up again after a refill reads the bit anew at its second look, whose cycle is not seen at the ports. A lookup whose first probe came before a write of the bit and whose answer comes after it may therefore be answered by either value.

``ID`` bits 7:4 read 2 in B2.

Misses and walks
~~~~~~~~~~~~~~~~

A lookup that misses everywhere joins the miss queue, whose entry is reserved before the lookup is accepted, so an accepted request is never refused later. A miss waits for an earlier miss of its 4 KB page (same context and ``ea[51:12]``) that is walking or still queued, or takes a free walker, or waits in the queue in order of arrival. A miss whose page was refilled after its probe read the arrays (in the last four cycles) is looked up again, and if it misses again it is handled as a new miss. A walk ends in one pipeline slot of its own, which writes the translation on success and carries the result to the response register of its miss's port. Each miss that waited on the walk is answered in a slot of its own with the walk's result and its own permission check; after a walk fault, every waiter gets the same fault code.

A walk that reaches a valid leaf succeeds, whatever the access type of the miss that started it. Its translation is written, and every miss of the walk, the first included, is checked with its own access type. A store that starts a walk to a page that is readable but not writable therefore gets fault 2, and a load waiting on the same walk gets the translation. Only the walk faults (codes 1 and 3 to 6) are shared, and none of them depends on the access type.

Invalidations
~~~~~~~~~~~~~

``inv_valid`` is sampled every cycle and every invalidation is kept. They are carried out in order of arrival from a queue of eight. The invalidation being carried out is one of the eight until its last slot is written, so nine context invalidations in nine consecutive cycles overflow the queue. A ninth that finds the queue full turns the whole queue into one invalidate-all and sets ``STATUS.INV_OVERFLOW``. That invalidate-all makes every array entry invalid and clears the flag of `Large guest pages on small host pages`_, but leaves the walk cache and the guest-to-host cache as they are. This is safe, because the cache entries of every invalidation, the ninth included, are removed in the cycle after it arrives.

.. list-table::
   :header-rows: 1

   * - Kind
     - Effect
   * - address (0)
     - Every array entry of ``inv_context`` that maps ``inv_ea`` is made invalid, in every page size. The walk-cache entries that the address indexes at each of the three table levels are made invalid. After a nested walk has given a translation smaller than its guest leaf, it acts as a context invalidation instead, see `Large guest pages on small host pages`_.
   * - context (1)
     - Every array entry of ``inv_context`` is made invalid. The walk cache and the guest-to-host cache are emptied.
   * - all (2, 3)
     - Every array entry is made invalid. The walk cache and the guest-to-host cache are emptied.

A lookup accepted in the same cycle in which ``inv_valid`` is high, or earlier, is ordered before the invalidation and may return the old translation. An address invalidation takes three pipeline slots, a context invalidation 512 and an invalidate-all 256; walk answers and replays may come between them. From the next cycle on both readies stay low until the queue is empty and the last invalidation has been written, so every lookup accepted later sees it. The hypervisor sends a context or all invalidation after it changes host tables, because the guest-to-host cache is indexed by guest-real address, which no invalidation carries.

Software changes the tables in memory before it sends the invalidation, so a walk that starts after the invalidation has arrived reads the new tables. A walk in flight when an invalidation is accepted is not restarted. It finishes and answers its own miss and the misses waiting on it, but writes nothing into the arrays, the walk cache or the guest-to-host cache. Such a stale walk takes no new waiters: a miss that reaches the walk unit after the invalidation is accepted, even one accepted at the L1 port a few cycles before it, starts a walk of its own, and only that later walk writes. The walk-cache and guest-to-host entries that an invalidation removes are removed in the cycle after it is accepted, so a walk that starts later never uses them. A miss that was accepted before the invalidation but still waited in the miss queue for a walker when the invalidation arrived starts its walk after that clear, reads the new tables and writes its translation. A walk that starts in the cycle after the invalidation arrives counts as in flight, so it writes nothing, and its page is walked again on the next miss.

Large guest pages on small host pages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An address invalidation carries no page size, and the block probes each array only at the set that ``inv_ea`` indexes. That finds every entry of a page when the entry is as large as the leaf. A nested walk can give a translation smaller than its guest leaf, for instance a 2 MB guest page on 4 KB host pages, which is held as 4 KB entries in many sets, and the guest removes such a page with one address invalidation. The L1 TLBs are told not to keep such translations (see `Answers that must not be kept`_). The block therefore keeps one flag for all contexts, set when a walk ends with a translation smaller than its guest leaf. While the flag is set, every address invalidation is carried out as a context invalidation of ``inv_context``: it takes 512 slots, empties both caches and counts once in ``CNT_INV``. An invalidate-all or a core reset clears the flag, and a context invalidation leaves it.

The flag is set when such a walk ends, a few cycles before the response to its first miss, and a stale walk sets it too, although it writes nothing. An address invalidation is carried out as a context invalidation when it arrives in or after the cycle of any response that carries such a translation, to the walk's first miss or to a waiter. It is carried out as an address invalidation when it arrives before the walk's last read has been answered. In between, it is carried out as an address invalidation only while the walk is still in flight, and the walk then goes stale and writes nothing. Otherwise it is carried out as a context invalidation. An invalidate-all, or a queue overflow that becomes one, clears the flag for the invalidations that arrive after it, and a walk that ends while the invalidate-all is still being carried out may set it again.

Answers that must not be kept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup or walk ordered before an invalidation may still be in flight when the invalidation arrives, and its answer may then hold a translation that the invalidation removed. Such an answer serves the access that waits for it, but the L1 TLB must not keep it, because no later invalidation will remove it. ``rsp_use_once`` marks these answers. It is 1 in a response when ``inv_valid`` was high in the cycle in which the request was accepted or in any later cycle before the response, for hits, misses and faults alike. This relies on an integration rule: an invalidation reaches ``inv_valid`` no later than the L1 TLBs carry it out. An invalidation in the response's own cycle does not set ``rsp_use_once``. An L1 TLB that carries out an invalidation in the cycle in which it reaches ``inv_valid`` must therefore take a response of that cycle before it carries out the invalidation, or it keeps a translation that the invalidation removed.

A translation smaller than its guest leaf (see `Large guest pages on small host pages`_) is marked in the same way, because the guest removes its page with one address invalidation, which an L1 TLB carries out for the invalidated address alone and not for other pieces of the page that it holds. ``rsp_use_once`` is therefore also 1 in the answer of a walk that ends with such a translation, in its first miss's answer and in every waiter's answer without a fault, and in every hit of an array entry that such a walk wrote, since the entry keeps the mark (bit 93). A 1 GB translation is never smaller than its leaf. In every other response ``rsp_use_once`` is 0.

Requests that meet
~~~~~~~~~~~~~~~~~~

The rows marked B1 hold for B2 while ``CTRL.DOUBLE_HIT_OFF`` is 0. While it is 1, a double hit is a hit, as in A0.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both L1 ports ask for one page
     - Both are accepted in different cycles and answered independently. If both miss, the later one waits on the first one's walk and gets the same translation.
   * - A refill and a probe of its page
     - The refill is written in its slot's first stage, so a probe accepted in the cycle after the refill's slot sees it. A probe that read earlier and missed is looked up again and hits, unless in B1 a marked refill removed the entry first: one of another page in the same sets, or, for a 1 GB entry, one that empties the 1 GB array.
   * - Two walks of one page
     - The second miss of one 4 KB page waits for the first one's walk, unless that walk went stale at an invalidation before the second miss reached the walk unit; the second miss then walks again, and only its walk writes. Two 4 KB pages of one large page may be walked together, and both refills are written.
   * - Invalidation against lookups
     - Lookups accepted in or before the invalidation's cycle are ordered before it; later ones see it.
   * - Invalidation against a walk or refill in flight
     - The walk is answered with ``rsp_use_once`` set and writes nothing. A refill whose slot came before the invalidation's is overwritten by it.
   * - An invalidation against a miss still queued for a walker
     - The walk starts after the caches were cleared, reads the new tables and writes, unless it starts in the cycle after the invalidation arrives. The answer has ``rsp_use_once`` set.
   * - Accesses of different types that miss on one page
     - They share one walk. A valid leaf is written, and each access is checked on its own, so a store may get fault 2 while a load of the page gets the translation.
   * - An AXI4-Lite access during either reset
     - Not accepted: every AXI4-Lite ready is low while either domain is in reset.
   * - A core reset against an AXI4-Lite transfer already taken
     - The transfer gets exactly one response. The registers hold their reset values after the reset either way.
   * - B1: a double hit and a refill of its page
     - A refill written before the double hit's probe read the arrays is what the probe sees. A refill whose translation maps the lookup's address and that is written after the probe makes the double hit look up again; if that look finds one size it is a hit, and if it finds two it is a double hit again, with ``STATUS.DOUBLE_HIT`` set once more. A second look between the slots of a context invalidation or an invalidate-all may see any mix of cleared and uncleared sets.
   * - B1: a double hit and an invalidation
     - A double hit accepted in or before the invalidation's cycle is ordered before it. Its walk, if the invalidation finds it in flight, goes stale, answers with ``rsp_use_once`` set and removes nothing. For an invalidation that arrives in the last cycles before the walk's slot, whether the walk writes, and so whether it empties the 1 GB array, is free, since the invalidation's own slots come after that slot. An address invalidation of the page removes both entries, as in A0.
   * - B1: a marked refill and lookups of other pages
     - With r the cycle of the walk's first answer, a probe accepted in cycle r-7 or earlier may still hit a 1 GB entry that the refill clears. A probe accepted in cycle r-6 takes none of its hits and is handled as a miss, because it reads the SRAM sets before the purge and the 1 GB array after the clear. One accepted in cycle r-4 or later finds only 1 GB entries written after the clear. The writes of the page's SRAM sets are ordered like those of any refill (see A refill and a probe of its page).
   * - B1: a double hit and a core reset
     - The reset drops the miss without a response, the sweep removes every entry, and ``STATUS.DOUBLE_HIT`` returns to 0. An AXI4-Lite reset alone does not change the bit, except that a write of 1 whose address and data were both taken before the AXI reset takes effect may or may not be carried out, and gets no response.
   * - B1: a write of 1 to ``STATUS.DOUBLE_HIT`` and a double hit
     - A double hit whose setting falls in the ``axi_clk`` cycle in which the write is carried out may leave the bit set or clear. One whose setting falls earlier is cleared by the write, and one whose setting falls later sets the bit again.
   * - B2: a write of ``CTRL.DOUBLE_HIT_OFF`` and a double hit
     - The first probe of a lookup reads the bit in its cycle c+3. With b the first cycle of ``axi_bvalid`` for the write, lookups accepted in b-5 or earlier see the old value and lookups accepted in b-4 or later the new one. A second look reads the bit anew (see The B2 switch).
   * - B2: ``CTRL.DOUBLE_HIT_OFF`` set with a marked walk in flight
     - The walk stays marked, answers its misses and purges at its refill as in B1. Of the double hits of the page, those whose probe reads the bit after the write are answered at c+5 from the arrays, and the rest are handled as in B1.
   * - A read and a write of one register
     - Free while the write is in progress, from its first handshake to its response. A read then returns the old or the new value.
   * - A register write and a lookup
     - A write of ``CTX_BASE`` or ``HOST_ROOT`` takes effect for walks started after the write response; walks in flight keep the value they started with.

Registers
---------

Registers are 32 bits, at byte addresses of the AXI4-Lite port, and live in the core domain. A read of an address not listed returns 0 with SLVERR; a write to it has no effect and returns SLVERR. Writes to read-only registers have no effect and return OKAY. ``axi_wstrb`` selects the bytes that a write changes. Counters count events of the core domain, wrap at 2\ :sup:`32` and keep counting through AXI4-Lite reset. Every accepted L1 request counts once in ``CNT_LOOKUP`` and, unless its access type is illegal, once in either ``CNT_HIT`` or ``CNT_MISS``, by the outcome of its first probe. A lookup that is looked up again after a refill is not counted again. Counters and status bits follow their events by one or two cycles, and ``STATUS.WALK_ERROR`` is set at the end of the third cycle after the walk response that carries ``walk_rsp_error``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x4D4D5500 + ``WALKERS`` (A0), 0x4D4D5510 + ``WALKERS`` (B1), 0x4D4D5520 + ``WALKERS`` (B2)
     - Block identity; bits 3:0 give the number of walkers and bits 7:4 the stepping (0 for A0, 1 for B1, 2 for B2)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x1
     - Bit 0 ``COUNT_EN``: counters count when set. Bit 1 ``COUNT_CLEAR``: writing 1 clears every counter; reads 0. Bit 2 ``DOUBLE_HIT_OFF`` (B2 only, reset 0): double hits are answered as in A0 (see The B2 switch). Bits 31:3 (31:2 in A0 and B1) read 0, and a write to them has no effect.
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0x0
     - Bit 0 ``DOUBLE_HIT``: in A0 reads 0; in B1 and B2 a lookup hit in two or more page sizes (see Double hits in B1). Bit 1 ``INV_OVERFLOW``: the invalidation queue overflowed. Bit 2 ``WALK_ERROR``: a walk read returned an error. Bit 3 ``SWEEP`` (RO): the reset sweep is in progress. Writing 1 to bits 1 and 2, and in B1 and B2 to bit 0, clears them. A bit that is set by its event in the cycle of the clearing write stays set.
   * - 0x010
     - ``CTX_BASE_LO``
     - RW
     - 0x0
     - Bits 31:0 of the context table's real page number
   * - 0x014
     - ``CTX_BASE_HI``
     - RW
     - 0x0
     - Bits 7:0 hold bits 39:32 of that page number; others read 0
   * - 0x018
     - ``HOST_ROOT_LO``
     - RW
     - 0x0
     - Bits 31:0 of the host root table's real page number
   * - 0x01C
     - ``HOST_ROOT_HI``
     - RW
     - 0x0
     - Bits 7:0 hold bits 39:32; others read 0
   * - 0x040
     - ``CNT_LOOKUP``
     - RO
     - 0
     - L1 requests accepted
   * - 0x044
     - ``CNT_HIT``
     - RO
     - 0
     - Lookups that hit (permission faults on a hit included)
   * - 0x048
     - ``CNT_MISS``
     - RO
     - 0
     - Lookups that missed
   * - 0x04C
     - ``CNT_WALK``
     - RO
     - 0
     - Walks completed
   * - 0x050
     - ``CNT_FAULT``
     - RO
     - 0
     - Responses with ``rsp_fault`` set
   * - 0x054
     - ``CNT_INV``
     - RO
     - 0
     - Invalidations accepted
   * - 0x058
     - ``CNT_WALK_READ``
     - RO
     - 0
     - Walk reads issued

Resets
------

Each reset port passes through a two-flop synchronizer in its own domain, so a reset takes effect two or three cycles of its clock after the port falls and ends two or three cycles after it rises. ``axi_bvalid`` and ``axi_rvalid`` are the exception. They fall at the first ``axi_clk`` edge that samples ``axi_aresetn`` low and stay low until the reset has ended, as the AMBA AXI protocol specification (Clock and reset, Reset) asks of a slave. ``rst_n`` and ``axi_aresetn`` must each stay low for at least four cycles of their own clock, because a shorter pulse may act on nothing or take effect after the pin has risen. Every flop has a synchronous reset or none.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``axi_aresetn``
     - Drops the AXI4-Lite transaction in flight, without a response. Registers, counters, translations and walks are kept. A write whose address and data were both taken before the reset takes effect may or may not be carried out, and a read after the reset shows which. A transfer held through the reset is taken within eight ``clk`` cycles after ``axi_aresetn`` rises.
   * - ``rst_n``
     - Returns the registers to their reset values, clears the counters and ``fill_out_valid``, aborts walks and drops queued misses and invalidations without responses, then sweeps every entry of the twelve SRAMs and the 1 GB array invalid, which takes 256 cycles. ``STATUS.SWEEP`` is set during the sweep.

No port accepts a transfer while the logic behind it is in reset. ``l1i_req_ready``, ``l1d_req_ready`` and ``walk_rsp_ready`` are low during core reset and the sweep. Every AXI4-Lite ready is low while either domain is in reset. Invalidations that arrive during core reset or the sweep are ignored, which loses nothing because the sweep empties everything. The sweep ends 256 cycles after the core reset is released inside the block, and a request that is held from then on is accepted about 260 cycles after ``rst_n`` rises.

A core reset alone never leaves an AXI4-Lite transfer without its response. The AXI side carries out a write in the ``axi_clk`` cycle after it has both address and data and answers it in the next, and it answers a read in the ``axi_clk`` cycle after its handshake, without waiting for the core domain. The core reset reaches the AXI side when it takes effect in the core domain, two or three ``clk`` cycles after ``rst_n`` falls. The AXI4-Lite readies close at the first ``axi_clk`` edge after that, and the registers and counters take the reset one ``clk`` cycle later, so no transfer is taken while they are in reset.

A transfer taken before the core reset therefore gets exactly one response. A read returns the register as it was before the reset. A write is answered OKAY or SLVERR by its address alone, and it may reach its register before the reset or be dropped in it. After the reset both look the same, because the reset returns every register to its reset value. A write whose address was taken before the reset and whose data comes after it waits with ``axi_wready`` low, and writes its value once the reset has ended. A write whose data was taken before the reset and whose address comes after it waits in the same way, with ``axi_awready`` low, and is carried out once the reset has ended. A transfer that has not been taken waits, with the readies low, until the core reset ends, and a held transfer is taken within eight ``clk`` cycles after ``rst_n`` rises. ``fill_out_data`` is not reset, and ``fill_in_valid`` loads it in reset as at any other time.
