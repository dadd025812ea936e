=========================
Southport-FSA interface
=========================

Southport-FSA is built as three levels. ``fsa_top`` holds the spray engine, the egress merge and
the configuration decode, and it contains four instances of the bank partition ``fsa_bank``
(``u_bank0`` to ``u_bank3``, one for each plane) and one of the reorder partition ``fsa_reorder``
(``u_reorder``). The ports of ``fsa_top`` are those of the block. The ports of the partitions
are seen at the top and by the partition timing views.

Ports are sampled and driven at the rising edge of ``clk`` unless the tables give another clock.
A valid signal without a ready is a one-cycle pulse for each transfer. Sizes that depend on the
reorder window are given in terms of WINDOW (8, 16 or 32, now 8).

The budget column gives, for a port of ``fsa_top``, the part of the 941 ps period that the far
end uses outside the block (its output delay for a block input, its input delay for a block
output). For a port of a partition it gives the partition's share of the crossing. Each
partition input goes to a register and each partition output comes from one, and the share is
a quarter of the period. The top's wiring between two partitions thus gets 941 - 2 x 235 - 28
= 443 ps, less the clock skew between them.


Ports of fsa_top
================

.. list-table::
   :header-rows: 1
   :widths: 20 7 6 9 10 48

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     -
     - core clock, 941 ps
   * - ``rst_n``
     - 1
     - in
     - none
     - asynchronous
     - core reset, active low
   * - ``ts_clk``
     - 1
     - in
     -
     -
     - timebase clock, 8 ns, asynchronous to ``clk``
   * - ``ts_rst_n``
     - 1
     - in
     - none
     - asynchronous
     - timebase reset, active low
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - shift mode
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 7
     - in
     - ``clk``, ``ts_clk``
     - shift mode
     - chain inputs: 0 top ``clk`` domain, 1 top ``ts_clk`` domain, 2 to 5 banks 0 to 3,
       6 reorder
   * - ``scan_out``
     - 7
     - out
     - ``clk``, ``ts_clk``
     - shift mode
     - chain outputs, numbered as ``scan_in``
   * - ``tm_dsc_valid``
     - 1
     - in
     - ``clk``
     - 375 ps
     - descriptor offered
   * - ``tm_dsc_ready``
     - 1
     - out
     - ``clk``
     - 375 ps
     - descriptor accepted in a cycle with ``tm_dsc_valid`` high, driven from a register
   * - ``tm_dsc_kind``
     - 2
     - in
     - ``clk``
     - 375 ps
     - 0 frame, 1 configuration write, 2 configuration read, 3 reserved
   * - ``tm_dsc_hash``
     - 16
     - in
     - ``clk``
     - 375 ps
     - flow hash of a frame, or in bits [7:0] the register address of a configuration packet
   * - ``tm_dsc_dest``
     - 6
     - in
     - ``clk``
     - 375 ps
     - destination card of a frame
   * - ``tm_dsc_len``
     - 14
     - in
     - ``clk``
     - 375 ps
     - frame length in bytes, 64 to 9,216
   * - ``tm_dsc_tag``
     - 32
     - in
     - ``clk``
     - 375 ps
     - opaque tag of a frame, write data of a configuration write
   * - ``tm_spr_valid``
     - 1
     - out
     - ``clk``
     - 375 ps
     - one result for each accepted descriptor, in descriptor order, with no ready
   * - ``tm_spr_kind``
     - 2
     - out
     - ``clk``
     - 375 ps
     - kind of the descriptor
   * - ``tm_spr_plane``
     - 2
     - out
     - ``clk``
     - 375 ps
     - chosen plane of a frame, else 0
   * - ``tm_spr_seq``
     - 14
     - out
     - ``clk``
     - 375 ps
     - sequence number of a frame for its destination, else 0
   * - ``tm_spr_restart``
     - 1
     - out
     - ``clk``
     - 375 ps
     - restart flag of a frame, else 0
   * - ``tm_spr_tag``
     - 32
     - out
     - ``clk``
     - 375 ps
     - tag of a frame, register value of a read, data of a write, 0 for the reserved kind
   * - ``tm_backlog0`` to ``tm_backlog3``
     - 12 each
     - in
     - ``clk``
     - 375 ps
     - backlog of each plane in units of 64 bytes
   * - ``tm_eg_valid``
     - 1
     - out
     - ``clk``
     - 375 ps
     - egress beat offered
   * - ``tm_eg_ready``
     - 1
     - in
     - ``clk``
     - 375 ps
     - egress beat taken in a cycle with ``tm_eg_valid`` high
   * - ``tm_eg_data``
     - 512
     - out
     - ``clk``
     - 375 ps
     - bytes 64r to 64r+63 of the frame in beat r, byte i at bits [8i+7:8i]
   * - ``tm_eg_first``, ``tm_eg_last``
     - 1 each
     - out
     - ``clk``
     - 375 ps
     - first and last beat of a frame
   * - ``tm_eg_src``
     - 6
     - out
     - ``clk``
     - 375 ps
     - source card, repeated on each beat
   * - ``tm_eg_seq``
     - 14
     - out
     - ``clk``
     - 375 ps
     - sequence number, repeated on each beat
   * - ``tm_eg_len``
     - 14
     - out
     - ``clk``
     - 375 ps
     - frame length in bytes, repeated on each beat
   * - ``tm_eg_err``
     - 1
     - out
     - ``clk``
     - 375 ps
     - the beat holds an uncorrectable ECC error
   * - ``tm_irq``
     - 1
     - out
     - ``clk``
     - 375 ps
     - level interrupt
   * - ``plN_valid``
     - 1
     - in
     - ``clk``
     - 470 ps
     - link beat of plane N (0 to 3)
   * - ``plN_first``, ``plN_last``
     - 1 each
     - in
     - ``clk``
     - 470 ps
     - first and last beat of a frame
   * - ``plN_data``
     - 128
     - in
     - ``clk``
     - 470 ps
     - bytes 16k to 16k+15 of the frame in beat k, byte i at bits [8i+7:8i]
   * - ``plN_src``
     - 6
     - in
     - ``clk``
     - 470 ps
     - source card, valid with ``plN_first``
   * - ``plN_seq``
     - 14
     - in
     - ``clk``
     - 470 ps
     - sequence number, valid with ``plN_first``
   * - ``plN_len``
     - 14
     - in
     - ``clk``
     - 470 ps
     - frame length in bytes, valid with ``plN_first``
   * - ``plN_restart``
     - 1
     - in
     - ``clk``
     - 470 ps
     - restart flag, valid with ``plN_first``
   * - ``plN_credit``
     - 1
     - out
     - ``clk``
     - 470 ps
     - one pulse returns one page credit
   * - ``plN_ready``
     - 1
     - out
     - ``clk``
     - 470 ps
     - low while the bank is in reset

The plane link ports are on the south edge above their banks, the ``tm_*``, clock and reset
ports on the north edge, and the scan ports on the west edge.


Ports of fsa_bank
=================

All ports of the bank are on ``clk``, and each data port has a budget of 235 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 7 6 67

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, registered on entry
   * - ``scan_en``, ``scan_in``
     - 1 each
     - in
     - scan shift enable and chain input
   * - ``scan_out``
     - 1
     - out
     - chain output
   * - ``pl_valid``, ``pl_first``, ``pl_last``
     - 1 each
     - in
     - link beat, as ``plN_``
   * - ``pl_data``
     - 128
     - in
     - link data, as ``plN_data``
   * - ``pl_src``, ``pl_seq``, ``pl_len``, ``pl_restart``
     - 6, 14, 14, 1
     - in
     - frame header, valid with ``pl_first``
   * - ``pl_ready``, ``pl_credit``
     - 1 each
     - out
     - as ``plN_ready`` and ``plN_credit``
   * - ``arr_valid``
     - 1
     - out
     - arrival descriptor, sent after the frame's last row is written
   * - ``arr_src``, ``arr_seq``, ``arr_len``, ``arr_restart``
     - 6, 14, 14, 1
     - out
     - the frame's header
   * - ``arr_page``
     - 7
     - out
     - first page of the frame
   * - ``rel_valid``
     - 1
     - in
     - release command
   * - ``rel_page``, ``rel_len``
     - 7, 14
     - in
     - first page and length of the frame to release
   * - ``rel_credit``
     - 1
     - out
     - one pulse when a release command leaves the release queue of 16
   * - ``rel_drop``
     - 1
     - in
     - drop command, taken in every cycle without a credit
   * - ``rel_drop_page``
     - 7
     - in
     - first page of the frame to drop
   * - ``rd_avail``
     - 1
     - out
     - one pulse for each row that the bank promises to deliver on a later pop
   * - ``rd_pop``
     - 1
     - in
     - one pulse for each row, of rows already promised
   * - ``rd_valid``
     - 1
     - out
     - the popped row
   * - ``rd_data``
     - 512
     - out
     - row data, bytes of the frame as on ``tm_eg_data``
   * - ``rd_err``
     - 1
     - out
     - the row holds an uncorrectable ECC error
   * - ``cfg_valid``, ``cfg_write``
     - 1 each
     - in
     - configuration request, 1 write and 0 read
   * - ``cfg_addr``, ``cfg_wdata``
     - 4, 32
     - in
     - register index inside the bank and write data
   * - ``cfg_ack``, ``cfg_rdata``
     - 1, 32
     - out
     - answer to a request and its read data
   * - ``cfg_event``
     - 2
     - out
     - event pulses: [0] ECC corrected, [1] ECC uncorrectable


Ports of fsa_reorder
====================

All ports of the reorder partition are on ``clk``, and each data port has a budget of 235 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 7 6 67

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, registered on entry
   * - ``scan_en``, ``scan_in``
     - 1 each
     - in
     - scan shift enable and chain input
   * - ``scan_out``
     - 1
     - out
     - chain output
   * - ``arrN_valid``
     - 1
     - in
     - arrival from bank N (0 to 3), with no ready
   * - ``arrN_src``, ``arrN_seq``, ``arrN_page``, ``arrN_len``, ``arrN_restart``
     - 6, 14, 7, 14, 1
     - in
     - as ``arr_`` of bank N
   * - ``relN_valid``
     - 1
     - out
     - release command to bank N
   * - ``relN_page``, ``relN_len``
     - 7, 14
     - out
     - first page and length of the frame to release
   * - ``relN_credit``
     - 1
     - in
     - release queue credit returned by bank N
   * - ``relN_drop``
     - 1
     - out
     - drop command to bank N
   * - ``relN_drop_page``
     - 7
     - out
     - first page of the frame to drop
   * - ``ord_valid``
     - 1
     - out
     - order entry, one for each release command
   * - ``ord_bank``, ``ord_src``, ``ord_seq``, ``ord_len``
     - 2, 6, 14, 14
     - out
     - bank, source, sequence number and length of the released frame
   * - ``ord_credit``
     - 4
     - in
     - bit b pulses when the merge retires a frame of bank b
   * - ``ord_hold``
     - 1
     - in
     - the egress output holds a beat that ``tm_eg_ready`` has not taken
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 1, 1, 4, 32
     - in
     - configuration request, as at the bank
   * - ``cfg_tick``
     - 1
     - in
     - timebase tick, one cycle for each tick
   * - ``cfg_ack``, ``cfg_rdata``
     - 1, 32
     - out
     - answer to a request and its read data
   * - ``cfg_event``
     - 3
     - out
     - event pulses: [0] drop, [1] skip, [2] restart


Protocols
=========

Descriptors
-----------

A descriptor is transferred at a rising edge of ``clk`` with ``tm_dsc_valid`` and
``tm_dsc_ready`` both high. Its fields are sampled only in that cycle. The traffic manager can
offer one descriptor per cycle. Fields that a kind does not use are ignored. A frame descriptor
must carry a length of 64 to 9,216 bytes.

A configuration packet (kind 1, 2 or 3) falls between the descriptors before it and those after
it. Earlier descriptors are handled with the old settings and later ones with the new. A
configuration packet is accepted like a frame descriptor, and ``tm_dsc_ready`` does not depend on
the kind offered. The packet then waits in the intake register until the results of all earlier
descriptors have left. ``tm_dsc_ready`` is low from the cycle after the packet is accepted, and
rises again in the cycle in which the packet's result is on ``tm_spr_*``. The reserved kind has
no effect and returns a result.

``tm_dsc_ready`` is also low for single cycles that the flowlet table's sweep takes. Such a
cycle comes only after a run of 30 cycles in which frame descriptors were accepted back to back,
and two such cycles are at least 63 cycles apart.

Spray results
-------------

Each accepted descriptor gives one result on ``tm_spr_*``, a one-cycle pulse of
``tm_spr_valid`` with its fields, in descriptor order. There is no ready, so the traffic manager
must take a result in any cycle. The latency from descriptor to result is not fixed.

Backlog
-------

``tm_backlogN`` is sampled into a register each cycle. The cost uses the registered value, so
the spray rule is exact for a descriptor only when the backlog inputs have been steady for the 4
cycles before it is accepted.

Plane links and credits
-----------------------

A frame of L bytes takes ceil(L/16) beats on its link, with ``plN_first`` on the first and
``plN_last`` on the last. Beats of one frame can have idle cycles between them, and frames do not
interleave on a link. Bytes past the end of the frame in its last beat are ignored. There is no
ready for each beat. Flow control is by page credits.

A frame needs ceil(L/128) page credits, which the far end takes before it sends the frame's first
beat. Each pulse of ``plN_credit`` returns one credit. The bank returns one credit for each page
that it frees. After ``plN_ready`` rises, the bank grants its 128 pages, one credit per cycle.

While ``plN_ready`` is low, the far end sets its credits to zero and abandons a frame in
progress, and the bank ignores all beats. After ``plN_ready`` rises, the bank ignores beats
until a beat with ``plN_first``.

Egress
------

A beat on ``tm_eg_*`` is transferred at a rising edge with ``tm_eg_valid`` and ``tm_eg_ready``
both high. Once offered, a beat and its fields hold until it is taken. ``tm_eg_ready`` may change
in any cycle. A frame of L bytes takes ceil(L/64) beats, with ``tm_eg_first`` on the first and
``tm_eg_last`` on the last, and ``tm_eg_src``, ``tm_eg_seq`` and ``tm_eg_len`` on each beat.
Bytes past the end of the frame in its last beat are undefined. Frames do not interleave, and
``tm_eg_valid`` can be low between the beats of a frame. The frames of each source leave in
sequence order, without the numbers that were skipped or dropped.

``tm_eg_err`` marks a beat whose row had an uncorrectable error in a lane that holds bytes of the
frame. The beat carries the data as read.

Interrupt
---------

``tm_irq`` is high while any bit of ``IRQ_STATUS`` is set whose bit of ``IRQ_MASK`` is set. It is
driven from a register.

Arrivals
--------

A bank sends one arrival on ``arr_*`` for each frame it stores, with a one-cycle pulse of
``arr_valid``, after the frame's last row has been written. A release or drop command for the
frame can follow in any later cycle. The reorder partition takes all arrivals and has no ready.
Each frame takes at least four link beats, and the row that ends a frame is written at once, so
two arrivals of one bank are at least 3 cycles apart and three at least 7. The four banks
together deliver at most one arrival per cycle on average. The reorder partition queues the
arrivals of each bank in 2 entries behind the registers of its ``arrN_*`` inputs, and takes one
arrival into classification in every cycle in which one is queued. No work of the partition
holds an arrival back, so no arrival is lost at any arrival rate.

Between arrivals, ``arr_src``, ``arr_seq``, ``arr_page``, ``arr_len`` and ``arr_restart`` hold
the fields of the bank's last arrival. They change only in a cycle of ``arr_valid``, and they are
0 from the bank's reset until its first arrival.

Release and drop commands
-------------------------

A release command is a one-cycle pulse of ``relN_valid`` with the frame's first page and its
length from the arrival. It enters the bank's release queue of 16 commands. The reorder
partition holds 16 release credits for each bank after reset, uses one for each release command
and gets one back with each pulse of ``relN_credit``, which the bank sends when a command leaves
the queue. A release reads ceil(len/64) rows, page by page along the link table, row {page, 0}
then {page, 1}, and returns each page to the free map after its last row is read. Releases run
strictly in order.

A drop command is a one-cycle pulse of ``relN_drop`` with the frame's first page, on ports of its
own, so a release and a drop can reach one bank in the same cycle. The bank takes a drop in
every cycle and needs no credit for it: it marks the first page in a vector of 128 bits, and no
page is the first of two frames at once. A walker takes the marked frame with the lowest first
page, walks its pages along the link table to the frame's last page, whose link points to
itself, and returns them without reading, one page in each cycle in which the read sequencer
returns none. Drops never wait behind releases, so a held egress cannot stop them, but their
page returns take only the cycles in which the read sequencer returns no page.

Order entries
-------------

Each release command is given an order entry on ``ord_*`` in the same cycle, with the bank,
source, sequence number and length of the frame. Drops have none. The merge keeps the entries in
an order queue of 64. The reorder partition holds 16 order credits for each bank after reset,
uses one for each release to that bank and gets one back with each pulse of ``ord_credit[b]``,
which the merge sends when it has popped the last row of a frame of bank b. A release to bank b
needs a release credit and an order credit of bank b. A drop needs none.

``ord_hold`` is high, from a register of the top, while the egress output holds a beat with
``tm_eg_ready`` low. It stops the reorder timers.

Read bus
--------

A bank promises each row before the merge may pop it. The timing is fixed, counted in rising
edges of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - A
     - ``rd_avail`` pulses from the bank's output register, promising one row
   * - A+1
     - the top captures the promise
   * - A+2
     - earliest edge at which the top's register drives ``rd_pop`` for that row
   * - P
     - the top drives ``rd_pop`` (P is A+2 or later)
   * - P+1
     - the bank captures the pop
   * - P+2
     - the row is on ``rd_valid``, ``rd_data`` and ``rd_err`` from the bank's output register
   * - P+3
     - the top captures the row

Rows are promised and popped in the order of the release commands and, within a frame, in row
order. The top does not pop more rows than it has seen promised by the rule above. A bank may
promise a row up to 3 cycles before the row lands in its read FIFO of 8 rows. A bank
whose link is idle delivers a row in each cycle while the merge pops it.

Configuration bus
-----------------

The top decodes each configuration packet and drives ``cfg_valid`` of the one partition that
holds the register, for one cycle, with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. A
partition has at most one request outstanding. It answers each request with exactly one pulse of
``cfg_ack`` some cycles later, with the read data on ``cfg_rdata`` (0 for a write). A write has
taken effect by the cycle of its ``cfg_ack``. A partition answers any index, and an index
without a register reads 0 and ignores writes.

``cfg_tick`` carries each timebase tick to the reorder partition as a one-cycle pulse.
``cfg_event`` carries one-cycle event pulses from the partitions to ``IRQ_STATUS``.


Register map
============

Registers are 32 bits wide and addressed by ``tm_dsc_hash[7:0]``. Bits not listed read 0 and
ignore writes. Addresses without a register read 0 and ignore writes, and return a result like
any other packet. Addresses 0x40 to 0x7F go to bank b = address[5:4] and 0x80 to 0x8F to the
reorder partition, each with ``cfg_addr`` = address[3:0].

.. list-table::
   :header-rows: 1
   :widths: 13 22 8 8 49

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``PLANE_ENABLE``
     - RW
     - 0xF
     - [3:0] one enable for each plane
   * - 0x01
     - ``FLOWLET_GAP``
     - RW
     - 64
     - [12:0] idle gap in ticks after which a flowlet may move, 0 to 7,168. Bits [31:13] are
       ignored, and a value of 7,169 to 8,191 in [12:0] is stored as 7,168.
   * - 0x02
     - ``BACKLOG_SHIFT``
     - RW
     - 6
     - [3:0] left shift of ``tm_backlogN`` in the plane cost
   * - 0x03
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] drop, [1] skip, [2] restart, [3] ECC corrected, [4] ECC uncorrectable
   * - 0x04
     - ``IRQ_MASK``
     - RW
     - 0
     - [4:0] one enable for each bit of ``IRQ_STATUS``
   * - 0x05
     - ``TIMEBASE_STATUS``
     - RO
     - note 1
     - [0] ticks come from ``ts_clk``, 0 while they come from the core clock
   * - 0x40 + 16b
     - ``ECC_INJECT`` of bank b
     - RW
     - 0
     - [0] flip bit 0 of lane 0, [1] flip bits 0 and 1 of lane 0 (wins over [0]), in the next
       row written, clearing itself when that row is written
   * - 0x41 + 16b
     - ``ECC_CORRECTED`` of bank b
     - RC
     - 0
     - rows read with a corrected lane
   * - 0x42 + 16b
     - ``ECC_UNCORRECTABLE`` of bank b
     - RC
     - 0
     - rows read with an uncorrectable lane
   * - 0x43 + 16b
     - ``FREE_PAGES`` of bank b
     - RO
     - 128
     - [7:0] pages in the free map
   * - 0x80
     - ``REORDER_TIMEOUT``
     - RW
     - 1024
     - [15:0] timeout in ticks, where 0 acts as 1
   * - 0x81
     - ``DROP_COUNT``
     - RC
     - 0
     - frames dropped as duplicate, overrun, late or by a restart
   * - 0x82
     - ``SKIP_COUNT``
     - RC
     - 0
     - sequence numbers skipped by timeouts
   * - 0x83
     - ``RESTART_COUNT``
     - RC
     - 0
     - restarts taken

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Access
     - Meaning
   * - RW
     - read and write, reads back what was written
   * - W1C
     - read, each bit set by its event and cleared by writing 1 to it
   * - RC
     - read, cleared by any write. The register is a 32-bit counter that wraps, and a read does
       not clear it.
   * - RO
     - read only, writes are ignored

Note 1: ``TIMEBASE_STATUS[0]`` follows the timebase and has no reset value. It reads 1 while
``ts_clk`` edges have been seen within the last 16 core cycles.

The bank counts a row once in ``ECC_CORRECTED`` when any lane that holds bytes of the frame was
corrected, and once in ``ECC_UNCORRECTABLE`` when any such lane was uncorrectable. A row can
count in both. Lanes past the end of the frame are not checked. ``ECC_INJECT`` acts on the data
as stored, so the flipped bits are bits 0 and 1 of byte 0 of the row, which is byte 64r of the
frame in its row r.


Spray rule
==========

The spray engine applies this rule to each frame descriptor, in order. Its state is the flowlet
table of 512 entries {valid, plane[1:0], time[12:0]}, four byte counts with a stop bit each,
and for each destination a 14-bit sequence counter and a first-pass bit. ``now`` is the count of
timebase ticks since the core reset, taken here without a wrap, and ``gap``, ``enable`` and
``shift`` are the registers
``FLOWLET_GAP``, ``PLANE_ENABLE`` and ``BACKLOG_SHIFT``.

::

    f = hash[8:0]
    e = table[f]
    move = !e.valid || !enable[e.plane] || now - e.time >= gap
    if move:
        plane = the enabled p of least counts[p] + (backlog[p] << shift), ties to the lowest p,
                or plane 0 when no plane is enabled
    else:
        plane = e.plane
    over = the enabled p with counts[p] >= counts[q] + 16,646,144 for some enabled q,
           or all four planes when no plane is enabled
    if !stop[plane]:
        counts[plane] = counts[plane] + len
    stop = over
    table[f] = {1, plane, now}
    seq = seqctr[dest]
    restart = firstpass[dest] && seq < 32
    seqctr[dest] = (seq + 1) mod 2^14
    firstpass[dest] = 0 when seqctr[dest] wraps to 0

Flowlet f lies in row f[8:2] of the table, in entry f[1:0]. Subtracting the least enabled count
from all counts, and holding a disabled plane's count at that least count, happen outside the
rule and do not change any choice. A disabled plane's count therefore equals the least enabled
count when the plane is enabled again. While no plane is enabled, the counts are not brought
back, so planes enabled again together keep the counts that they had.

``over`` is taken before the frame is counted and applies to the next frame. The frame after the
one that brings a count to 16,646,144 (2^24 - 2^17) above the least enabled count is therefore
still counted, and later frames on that plane are not, until the least enabled count catches up.
The bytes of frames that are not counted are forgotten. The counts are 24 bits wide in the
design and never overflow.

``now`` can lag the tick by a few cycles. The table holds 13-bit times, and a sweep clears every
entry whose age has reached the gap before its time can wrap, so the rule holds for any idle
time within the legal range of ``FLOWLET_GAP``. When ``FLOWLET_GAP`` is raised, an entry whose
age had reached the old gap may already be cleared, so its flowlet may move at its next frame
although its age is below the new gap. After a core reset the counts, stop bits and sequence
counters are 0 and all first-pass bits are set.


Reorder rules
=============

For each source s the reorder engine holds ``expected[s]`` (14 bits), a valid vector of WINDOW
bits indexed by the sequence number mod WINDOW, ``restarting[s]`` with ``passed[s]`` (the numbers
passed since ``restarting[s]`` was set, 5 bits), ``unsync[s]`` (set by a core reset),
``resync[s]`` (set by a far overrun), ``overrun_seen[s]`` with the newest overrun number, and a
timer. An arrival of source s
with number n and restart flag r has the distance d = (n - expected[s]) mod 2^14. The first row
whose condition holds applies.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Case
     - Condition
     - Action
   * - restart
     - r and not ``restarting[s]``
     - each held frame of s dropped (one DROP each, counted in this cycle), expected = 0,
       ``restarting`` = 1, ``passed`` = 0, ``unsync`` = 0, ``resync`` = 0, ``overrun_seen`` = 0,
       timer 0, RESTART + 1, then classified by the rows below against expected 0
   * - unsynchronized
     - ``unsync[s]``
     - expected = n, ``restarting`` = 1, ``passed`` = 0, ``unsync`` = 0, frame stored
   * - in window
     - d < WINDOW, slot empty
     - frame stored, valid bit set, ``resync`` = 0
   * - duplicate
     - d < WINDOW, slot valid
     - frame dropped, DROP + 1
   * - resynchronized
     - ``resync[s]``, no frame of s held, 8192 <= d < 12288
     - expected = n, ``restarting`` = 1, ``passed`` = 0, ``resync`` = 0, ``overrun_seen`` = 0,
       frame stored
   * - overrun
     - WINDOW <= d < 8192
     - frame dropped, DROP + 1, ``overrun_seen`` = 1, newest overrun = n when its distance is
       the largest seen, and ``resync`` = 1 when d >= 4096 (a far overrun)
   * - late
     - d >= 8192
     - frame dropped, DROP + 1

Restart span. Each release of s and each number passed over by a skip of s adds to
``passed[s]``, and ``restarting[s]`` clears once ``passed[s]`` reaches 32. After a restart this
is when the expected number reaches 32. While ``restarting[s]`` is set, a flagged frame is
classified as an ordinary arrival, so a flagged frame of the sender's first pass that arrives
after the receiver has synchronized on a later number is dropped as late.

The flag is one bit, so two cases cannot be told apart. A flagged frame that arrives after the
restart span has ended (one skipped by a timeout, for example) is taken as a new restart: the
held frames are dropped, RESTART is counted and the expected number returns to 0. A sender reset
within 32 numbers of the previous restart or synchronization is not recognized, and its frames
are judged against the old numbering.

Resynchronization. A far overrun shows that the expected number may have fallen a long way
behind the sender. This happens when a long hold of the egress lets a source overrun its window
until its frames reach the late distance, or when a frame of a numbering before a sender reset
arrives. ``resync[s]`` survives releases and skips, so a late frame that arrives once the window
is empty can set the expected number again. A frame less than 4,096 numbers behind the expected
number is taken as old and dropped, because a frame that overtook it may already be released.
Frames of s that the resynchronizing arrival overtook in the planes are dropped as late. A source
that sends 12,288 or more numbers past its expected number during a hold is not resynchronized,
and its frames are late until its numbers come within the window again, at most 4,096 frames.

Release. Each cycle the arbiter picks one source, round robin, among those whose head slot
(expected mod WINDOW) is valid and whose frame's bank has the credits for a release. When the
source of the arrival under classification can release, its release is granted first, and the
round robin pointer still moves past the source that the arbiter picked in that cycle. A release
clears the slot's valid bit, increments the expected number and clears ``overrun_seen`` and the
timer. The same source may win on consecutive cycles. Each source's own frames leave in sequence
order.

Timeout. The timer of s counts the ticks on ``cfg_tick`` that arrive while ``ord_hold`` is low,
as long as the head slot is empty and the source holds a later frame or has ``overrun_seen``.
Otherwise it is 0. When it reaches ``REORDER_TIMEOUT``, the expected number moves to the oldest
held frame, or with none held to the newest overrun number plus 1. SKIP grows by the count of
numbers passed over, and ``overrun_seen`` is cleared. The timer clears once the head slot holds
a frame. ``resync[s]`` is left as it is.

Skip timing. A source is due from the cycle after its timer reaches ``REORDER_TIMEOUT``.

- A due source that holds a frame passes one number in each cycle, and every due source does so
  in the same cycle, beside the releases. A step advances the expected number by one, grows SKIP
  by one and clears ``overrun_seen``, with no command and no order entry. The steps go on until
  the head slot holds a frame, which is then released as usual, so each source reaches its
  oldest held frame within WINDOW - 1 = 7 cycles, and one cycle later for each flagged arrival
  that delays a step as below. In a cycle in which an arrival of the source
  is classified, the step is taken in that classification and the arrival is classified after
  it, with three exceptions. An arrival of the expected number is stored at the head and ends
  the skip. An arrival that restarts the source takes no step, and the restart starts the timer
  again, so the source is not due in the next cycle. A flagged arrival whose step would end
  the restart span (``passed`` at 31) delays the step by that cycle.
- A due source that holds nothing is counted first. The sources take turns, source n in every
  cycle whose count since reset is n mod 64. At its turn a due source that holds nothing, whose
  skip is not yet counted and whose arrival is not under classification has its skip counted:
  SKIP grows by the newest overrun number plus 1 minus the expected number, and the skip event
  is raised, both in that cycle's events. Each such skip is therefore counted within 64 cycles
  of the source becoming due, whatever the arrival rate. The
  state moves in the classification of the source's next arrival, which is classified against
  the newest overrun number plus 1, with ``restarting`` and ``passed`` as that skip leaves them,
  and the timer restarts then. Each arrival of the source is therefore classified exactly as if
  its expected number had moved at the timeout. A skip that this classification takes before
  it is counted is counted there, and a counted skip is not counted again.
- Due is latched. A source stays due until its next arrival is classified or, with frames held,
  until its head slot holds a frame, so a ``REORDER_TIMEOUT`` written above the timer's count
  after the source became due does not undo the skip. A restart ends it, as above.

Requests that meet
==================

The outcomes below hold wherever two requests meet on one address or resource. Where the order
is free, either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - An arrival of source s meets a release of s in the cycle in which it is classified
     - The release takes effect first, and the arrival is classified against the new expected
       number and valid bits. A release or skip decided before the arrival is classified has
       always taken effect. An arrival of n meeting the release of n - 1 is stored at the head.
       An arrival of n meeting the release that frees the slot of n - WINDOW is stored. A step of
       s due in that cycle is taken in the classification, as *Skip timing* states. An arrival that
       resynchronizes s in the cycle of a release of s sets the expected number after that
       release, and the release carries its own number and slot. No frame is both stored and
       dropped, and no page is lost. The arrival does not wait for the release. It is classified
       in the same cycle, so one source sending in order is taken at one arrival per cycle. An
       arrival that restarts a source that holds frames at the start of the cycle meets no
       release, because no release is granted in its cycle, and every held frame is dropped.
   * - A source with nothing held is due a skip while arrivals are queued
     - The skip is counted within 64 cycles, as *Skip timing* states, and the state moves in the
       classification of the source's next arrival. Every frame of the source is classified as
       if the skip had been taken at the timeout.
   * - The skip of a due source is counted in the cycle in which its arrival is classified
     - It is not: the count passes over the source of the arrival under classification, and that
       classification takes and counts the skip. A skip is counted once.
   * - Two arrivals of one source in one cycle, from two banks
     - The intake takes them one per cycle. Their order is free, and each is classified against
       the state that the first left. Of two arrivals of one number, one is stored and the other
       dropped as a duplicate, which one is free.
   * - An arrival into a valid slot
     - Dropped as a duplicate and counted. The held frame is kept, and the arriving frame's pages
       return to its bank.
   * - A restart meets later arrivals of the same source
     - Each frame held before the restart stays in its slot, which is marked stale. A later
       arrival of the source that is stored in a stale slot reads the old entry at the edge that
       writes the new one, and no release is granted in the cycle in which that arrival is
       classified. The walk reads the other stale slots, one row of every register file at a
       time, of the lowest source with a stale slot, in cycles that no release or such read uses.
       A slot stops being stale at the end of the cycle in which a frame is classified into it,
       so a valid slot is never stale, or at the edge at which the walk's read is issued. A slot
       that the walk reads in the cycle in which an arrival is classified onto it is the walk's,
       so the arrival writes without a read-out. Every entry is read once and gets one drop
       command. Every held frame is marked except one in the slot in which the flagged frame
       itself is stored, which is read out under that write. The flagged frame and the frames
       after it are classified after the restart, without waiting, however many restarts come
       together or one after another.
   * - Drops for one bank in one cycle (an arrival's drop and the read-out of a slot under a
       write)
     - Both enter that bank's drop queue of 4 in the reorder partition, which sends one drop
       command in every cycle in which it holds one. The walk sends its drops only while every
       drop queue holds at most one, so the drops of arrivals and of those read-outs never wait.
   * - A page allocated and a page returned in one cycle, in one bank
     - Both take effect and ``FREE_PAGES`` is unchanged. The returned page is not allocated in
       that cycle and can be allocated from the next.
   * - A credit used and a credit returned in one cycle (release queue or order queue)
     - Both take effect and the count of credits is unchanged.
   * - A release and a drop for one bank in one cycle
     - Both are sent, each on its own ports.
   * - A page returned by the read sequencer and one by the drop walker in one cycle
     - The read sequencer's page is returned, and the drop walker's waits for the next cycle in
       which the read sequencer returns none.
   * - A pop and a promise in one cycle
     - Both count. The promise can be popped from its A+2 edge.
   * - Back-to-back descriptors to one flowlet, or to two flowlets of one table row
     - Each descriptor sees the table as the previous one left it. The results equal the spray
       rule applied in order.
   * - A configuration write in mid-traffic
     - Registers of the top (``PLANE_ENABLE``, ``FLOWLET_GAP``, ``BACKLOG_SHIFT``, ``IRQ_MASK``)
       apply from the next descriptor. ``REORDER_TIMEOUT`` applies from the cycle of its
       ``cfg_ack``, and a timer already at or above the new value expires without a further
       tick. ``ECC_INJECT`` applies to the first row written after its ``cfg_ack``, and for a row
       written in that very cycle the order is free. ``tm_irq`` follows a new ``IRQ_MASK`` by the
       cycle after the packet's result.
   * - A counter write in the cycle of an event
     - The counter is cleared and that cycle's events are counted, so it reads the count of that
       cycle's events (a skip with nothing held, or the steps of several sources, can count
       several numbers at once).
   * - A counter read in the cycle of an event
     - The order is free. An event that the read does not include is included in the next read.
   * - An ``IRQ_STATUS`` clear in the cycle of an event of the same bit
     - The bit stays set. Other bits written with 1 are cleared.
   * - ``tm_eg_ready`` falls in the cycle in which a beat is offered
     - The beat holds with its fields until it is taken.
   * - ``tm_eg_ready`` rises after a hold
     - The held beat is taken at that edge, and the next beat follows in the next cycle when one
       is buffered. No beat is repeated or lost.


Resets
======

Core reset
----------

``rst_n`` may be asserted at any time, with ``clk`` running, and must be held low for at least 4
cycles. It resets everything in the block. At the fourth rising edge of ``clk`` after ``rst_n``
falls, the outputs ``tm_dsc_ready``, ``tm_spr_valid``, ``tm_eg_valid``, ``tm_irq`` and all
``plN_ready`` and ``plN_credit`` are driven low, so they are sampled low from the fifth edge until
the reset has ended, and inputs sampled at the fourth edge are ignored. All but ``plN_ready`` and
``plN_credit`` may go low at an earlier edge. Beats on the links are ignored from the fourth edge.
A transfer in the cycles before that edge completes normally and is then lost with the state. Frames held in the banks and the window are lost without being counted, and
descriptors whose results had not appeared get none.

``rst_n`` may rise at any time. Edges are counted from the first rising edge of ``clk`` at which
``rst_n`` is sampled high, which is edge 1. The reset synchronizer's output rises at edge 2 and the
top's reset register at edge 3, so the top's logic leaves reset at edge 4. The partitions'
``rst_n`` pins rise at edge 4, and each partition's own register at edge 5. Each port of the top
then takes its first transfer on the edge given in the table, never earlier, and a transfer on that
edge is handled as in normal operation.

.. list-table::
   :header-rows: 1

   * - Port
     - Driven high at edge
     - First transfer at edge
   * - ``plN_ready``, ``plN_credit``
     - 6 (first credit pulse)
     - 7, the first beat of a one-page frame, taken with the first credit
   * - ``tm_dsc_ready``
     - 131, once the 128 rows of the flowlet table are cleared (edges 4 to 131)
     - 132, a frame descriptor or a configuration packet

- The far end samples ``plN_ready`` and the first credit high at edge 7. The bank then grants its
  128 page credits, one per cycle, so a frame of n pages can begin at edge 6 + n. Beats that do not
  follow a first beat are ignored.
- A frame descriptor taken at edge 132 gets sequence number 0 for its destination, with the
  restart flag, and the plane of least cost from counts of 0. A configuration read taken then
  returns the reset value.
- ``tm_eg_valid`` stays low until a frame has been received and released, and ``tm_eg_ready`` may
  be high in any cycle. ``tm_backlogN`` is sampled at every edge, in reset as well.
- ``ts_rst_n`` moves none of these edges, because no port waits for the timebase.
- All sources of the reorder engine are unsynchronized, so the first arrival of each sets its
  expected number, unless it carries the restart flag, which restarts the source at 0 by the
  first row of the rules. Each bank has 16 release credits and 16 order credits.
- Registers hold their reset values and counters are 0.

At the partition ports the same rules hold with the partition's own ``rst_n``, which the
partition registers on entry. A partition accepts a request from the second cycle in which
``rst_n`` is high at its pins, and ignores a request in the first. A bank's link is the
exception: it takes a beat only at an edge at which ``pl_ready`` is sampled high, so from the
third cycle, and it ignores a beat sampled at the edge at which ``pl_ready`` rises. While a bank is in reset,
``pl_ready``, ``pl_credit``, ``arr_valid``, ``rel_credit``, ``rd_avail``, ``rd_valid``,
``cfg_ack`` and ``cfg_event`` are low. While the reorder partition is in reset, ``relN_valid``,
``relN_drop``, ``ord_valid``, ``cfg_ack`` and ``cfg_event`` are low.

Timebase reset
--------------

``ts_rst_n`` may be asserted at any time and resets the timebase domain alone. All ports go
on as before. When no ``ts_clk`` edge has been seen for 16 core cycles, ticks come from the core
clock and ``TIMEBASE_STATUS[0]`` reads 0. When the reset ends, the timebase's own reset
synchronizer releases the domain at the second rising edge of ``ts_clk`` at which ``ts_rst_n`` is
sampled high, and the toggle that carries the edges first changes at the third. Once that change
has crossed the two-flop synchronizer into the core clock, ticks come from ``ts_clk`` again and
``TIMEBASE_STATUS[0]`` reads 1. Only the
accuracy of time changes, by about one tick at each change of source. No port waits for this
reset, so every port takes transfers throughout it as in normal operation.
