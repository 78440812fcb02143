Waterbuck-DPC interface
=======================

Waterbuck-DPC sits between the transaction layer of one x16 root-port stack (west) and the
fabric agent (east). Device TLPs enter on ``w_in``, are checked and held, and leave on
``e_req`` only when they are clean and older than their port's error mark. Fabric completions
and host posted writes enter on ``e_cpl``, host non-posted requests on ``e_hreq``, and both
leave towards the devices on ``w_out``. Completer-abort completions that the block makes for
the host leave on ``e_scpl``. This page gives everything that is visible at the ports and the
registers, and is the reference for the testbench and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 909 ps (1.1 GHz). Every port except the APB group is timed to it.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to both clocks. It must stay low for at least 15 ns.
   * - ``pclk``
     - in
     - APB clock, 5 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs, 15 chains in ``clk`` and chain 15 in ``pclk``.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs. Low until scan is stitched.

Each reset passes a two-flop synchronizer into its own domain, so the block enters and leaves
reset two or three clock cycles after the pin falls or rises. Outputs are undefined from power-up
until three ``clk`` cycles after ``rst_n`` first falls. How many released TLPs wait between the gate
and ``e_req`` is not part of the interface. All flops have synchronous resets,
except the reset synchronizers, the request and acknowledge synchronizers of the APB crossing and
the two generation bits.

Streams
-------

Every stream uses a valid/ready handshake. A beat transfers in a cycle where both ``valid``
and ``ready`` are high at the rising edge of ``clk``. A sender never withdraws a beat: once
``valid`` is high it stays high, with the beat unchanged, until the beat transfers. ``ready``
may change in any cycle.

A TLP is one or more beats. The first beat has ``sop`` set and carries the header, and the
last has ``eop`` set. A TLP without payload (a read, a message without data, a completion
without data) is one beat with ``sop`` and ``eop`` both set. A TLP with payload has
ceil(Length / 16) beats, Length being the header's length field in dwords (0 means 1024).
Beat *k* carries payload dwords 16\ *k* to 16\ *k* + 15, dword *i* of the beat in
``data[32i+31:32i]``. Data bits beyond the payload in the last beat, and the whole data field of
a beat without payload, carry no information (on ``e_req`` the data of a header-only TLP keeps
the previous beat's value). ``hdr``, ``port`` and ``prefix`` are read only
on the first beat, and ``ecrc`` only on the last.

Header layout
~~~~~~~~~~~~~

``hdr[31:0]`` is header dword 0, ``hdr[63:32]`` dword 1, ``hdr[95:64]`` dword 2 and
``hdr[127:96]`` dword 3. Inside a dword the bit numbers are those of the PCIe specification,
so byte 0 of the TLP is ``hdr[31:24]``. A 3-dword header leaves dword 3 unused. The fields
that the block reads or writes:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of ``hdr``
     - Used for
   * - Fmt
     - [31:29]
     - 3 or 4 dwords, with or without data
   * - Type
     - [28:24]
     - request, message or completion
   * - T9, T8
     - [23], [19]
     - tag bits 9 and 8
   * - TC
     - [22:20]
     - traffic class
   * - Attr
     - [18], [13:12]
     - attributes
   * - TD
     - [15]
     - a digest is present
   * - EP
     - [14]
     - poisoned
   * - Length
     - [9:0]
     - payload length in dwords
   * - Requester ID (requests)
     - [63:48]
     -
   * - Tag[7:0] (requests)
     - [47:40]
     -
   * - Message Code (messages)
     - [39:32]
     -
   * - Completer ID (completions)
     - [63:48]
     -
   * - Completion Status
     - [47:45]
     - 000 successful (SC), 100 completer abort (CA)
   * - Byte Count (completions)
     - [43:32]
     - 0 means 4096
   * - Requester ID (completions)
     - [95:80]
     -
   * - Tag[7:0] (completions)
     - [79:72]
     -
   * - Lower Address (completions)
     - [70:64]
     -
   * - Address[6:2] (memory requests)
     - [70:66] of a 3-dword header, [102:98] of a 4-dword header
     - stored for completer aborts
   * - First DW BE (requests)
     - [35:32]
     - gives Address[1:0] for completer aborts

Port groups
-----------

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
     - Edge
     - Budget
   * - ``w_in`` (in)
     - ``w_in_valid``, ``w_in_ready`` (out), ``w_in_sop``, ``w_in_eop``, ``w_in_port[1:0]``,
       ``w_in_hdr[127:0]``, ``w_in_data[511:0]``, ``w_in_prefix[31:0]``, ``w_in_ecrc[31:0]``
     - west
     - 360 ps
   * - ``w_in_np_credit`` (out)
     - one-cycle pulse, one non-posted credit returned
     - west
     - 360 ps
   * - ``w_out`` (out)
     - ``w_out_valid``, ``w_out_ready`` (in), ``w_out_sop``, ``w_out_eop``, ``w_out_port[1:0]``,
       ``w_out_hdr[127:0]``, ``w_out_data[511:0]``
     - west
     - 360 ps
   * - ``w_contain[3:0]`` (out)
     - port is contained
     - west
     - 360 ps
   * - ``e_req`` (out)
     - ``e_req_valid``, ``e_req_ready`` (in), ``e_req_sop``, ``e_req_eop``, ``e_req_port[1:0]``,
       ``e_req_hdr[127:0]``, ``e_req_data[511:0]``, ``e_req_prefix[31:0]``
     - east
     - 455 ps
   * - ``e_cpl`` (in)
     - ``e_cpl_valid``, ``e_cpl_ready`` (out), ``e_cpl_sop``, ``e_cpl_eop``, ``e_cpl_port[1:0]``,
       ``e_cpl_hdr[127:0]``, ``e_cpl_data[511:0]``
     - east
     - 455 ps
   * - ``e_cpl_flushed`` (in)
     - level: the fabric holds no completion for a read that was issued before the last core reset
     - east
     - 455 ps
   * - ``e_hreq`` (in)
     - ``e_hreq_valid``, ``e_hreq_ready`` (out), ``e_hreq_port[1:0]``, ``e_hreq_hdr[127:0]``,
       ``e_hreq_data[31:0]``
     - east
     - 455 ps
   * - ``e_scpl`` (out)
     - ``e_scpl_valid``, ``e_scpl_ready`` (in), ``e_scpl_port[1:0]``, ``e_scpl_hdr[127:0]``
     - east
     - 455 ps
   * - ``apb`` (APB4 slave, ``pclk``)
     - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``,
       ``apb_pstrb[3:0]``, ``apb_prdata[31:0]`` (out), ``apb_pready`` (out), ``apb_pslverr`` (out)
     - north
     - 2.5 ns
   * - ``ras`` (out)
     - ``ras_err_cor``, ``ras_err_nonfatal``, ``ras_err_fatal``, ``ras_irq``, ``ras_contained[3:0]``
     - north
     - 410 ps

``e_hreq`` and ``e_scpl`` carry one-beat transfers with no ``sop`` or ``eop``. Every output is
driven by a flop, except ``apb_pready`` and ``apb_pslverr``, which are flops gated with the
synchronized ``presetn``, and ``w_in_ready``, ``e_cpl_ready`` and ``e_hreq_ready``, which are flops
gated with the synchronized ``rst_n`` (see Resets). Every input is captured in a flop before any
logic, except the ``ready`` inputs of the output streams (``w_out_ready``, ``e_req_ready``,
``e_scpl_ready``), which must hold or advance their output register in the cycle they are seen.

Inbound TLPs on ``w_in``
------------------------

Every TLP on ``w_in`` is given the next sequence number of its port at its first beat.
Sequence numbers are 10 bits, count on across containment and release, and restart from 0 only
on a core reset. The TLP is then checked, stored in the posted-write buffer in arrival order,
and passed to the commit gate. Nothing overtakes in the buffer.

Legal TLPs
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - TLP
     - Fmt
     - Type
     - Forwarded on ``e_req`` as
   * - Memory read (MRd)
     - 000, 001
     - 00000
     - the same request with the tag replaced by a tracker tag
   * - Memory write (MWr)
     - 010, 011
     - 00000
     - unchanged apart from TD
   * - Message (Msg)
     - 001
     - 10rrr
     - unchanged, except the error messages below
   * - Message with data (MsgD)
     - 011
     - 10rrr
     - unchanged
   * - Completion (Cpl)
     - 000
     - 01010
     - the host's tag restored
   * - Completion with data (CplD)
     - 010
     - 01010
     - the host's tag restored

Messages without data (Msg) with Message Code 0x30 (ERR_COR), 0x31 (ERR_NONFATAL) or 0x33
(ERR_FATAL) and routing 000 are error messages. A MsgD with these codes is forwarded as an
ordinary message. They are consumed by the block and never forwarded. Every other request
type (I/O, configuration, locked and atomic requests) is malformed, because devices below this
root port must not send them.

The digest ends here: every TLP leaves on ``e_req`` with TD cleared, and ``e_req`` carries no
digest. The other header bits are forwarded as received, apart from the tag fields that the
table above names. TD is cleared on ``e_req`` only. TLPs on ``w_out`` keep TD and every other
header bit as they arrived on ``e_cpl`` or ``e_hreq``, apart from the fields that the sections
below name.

A prefix is present when ``w_in_prefix[31:29]`` is 100. A TLP with a prefix is accepted only
when the 16-entry prefix store has room, and ``e_req_prefix`` carries the prefix with the
TLP's first beat (0 when there is none).

Checks
~~~~~~

Each TLP gets at most one error record, with every error bit that applies to it. An error
message that fails a check (bits 0 to 2) is treated as a failing TLP, and its bits 4 to 6 are not
set. When the number of beats does not match Length, the digest is not checked. The payload-size
check applies only to TLPs that carry payload.

Framing faults are handled so that the stream always recovers. A beat that belongs to no TLP
(a beat without ``sop`` after a TLP has ended) is discarded. A first beat that arrives while a TLP
is still open closes that TLP as malformed, and the TLP that it would start is discarded without
a sequence number. A TLP keeps at most 64 data beats.

.. list-table::
   :header-rows: 1

   * - Bit
     - Error
     - Condition
   * - 0
     - Malformed
     - Fmt and Type not in the table above, or the number of beats not the number that Length
       gives (1 for a TLP without payload), or a payload longer than the maximum payload size
   * - 1
     - Poisoned
     - EP set
   * - 2
     - ECRC
     - TD set, ECRC checking enabled (``CTRL.ECRC_EN``), and ``w_in_ecrc`` differs from the
       computed digest
   * - 3
     - Unexpected completion
     - a completion on ``w_in``, released by the gate, that matches no valid host entry (see
       below)
   * - 4
     - ERR_COR received
     - error message 0x30
   * - 5
     - ERR_NONFATAL received
     - error message 0x31
   * - 6
     - ERR_FATAL received
     - error message 0x33

A TLP with bit 0, 1 or 2 set is dropped, whether or not the error is masked. Bits 0 to 2 are
uncorrectable errors whose severity (fatal or non-fatal) is set per port in
``ERR_SEVERITY``. ERR_FATAL is fatal, ERR_NONFATAL and bit 3 are non-fatal, and ERR_COR is correctable.

The ECRC digest is the CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, bits taken least
significant first within each byte, initial value 0xFFFFFFFF, result inverted), the value that
zlib's ``crc32`` returns, over these bytes in this order: the prefix dword when present, the
header (3 or 4 dwords), and the payload (Length dwords). Each dword contributes its bits [31:24]
first, then [23:16], [15:8] and [7:0]. The variant bits, Type[0] (``hdr[24]``) and EP
(``hdr[14]``), are taken as 1. The prefix dword has no variant bits. ``w_in_ecrc`` carries this value on the last beat.

Error reporting and triggers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An error whose bit is set in the port's ``ERR_MASK`` is ignored, apart from the drop. Every
unmasked error sets its bit in the port's ``ERR_STATUS``, pulses the ``ras_err_*`` output of its
severity for one cycle, and writes one record into the port's header log (bit 3 excepted, which
writes no record).

A TLP *triggers* containment when it has an unmasked fatal error and ``DPC_CTRL.TRIGGER_EN`` is
1, 2 or 3, or an unmasked non-fatal error and ``TRIGGER_EN`` is 2 or 3. Bits 3 and 4 never
trigger. A software trigger (``DPC_CTRL.SW_TRIGGER``) triggers the port directly.

Commit gate and marks
~~~~~~~~~~~~~~~~~~~~~

Each port has a mark: a valid bit and a 10-bit sequence number. A TLP of port *p* with number
*s* lies below the mark when the mark is not valid, or when (mark − *s*) mod 1024 lies between
1 and 512. A TLP is *blocked* when its number was assigned while the port was contained.

The gate takes TLPs in buffer order, one decision per cycle. A TLP is released to ``e_req`` when
it is clean, not blocked and below its port's mark. Otherwise it is dropped, using no output
cycle. When a triggering TLP reaches the gate:

- with no valid mark, the mark becomes the TLP's own number,
- with a valid mark above the TLP, the mark moves down to the TLP's own number,
- otherwise the mark stays.

A mark never moves to a younger number, and a blocked TLP never moves it. A software trigger sets the mark to the next number
that the port has not yet assigned, if no mark is valid, and does nothing otherwise. An error
message sets the mark like a triggering TLP when it triggers. The port is contained from the
cycle its mark becomes valid. ``w_contain[p]`` and ``ras_contained[p]`` rise one cycle later,
``DPC_STATUS.TRIGGER_STATUS`` is set, ``TRIGGER_REASON`` records the first cause, and the
tracker walks start.

Containment and release
~~~~~~~~~~~~~~~~~~~~~~~

While port *p* is contained:

- its TLPs at or above the mark, and its blocked TLPs, are dropped at the gate,
- completions from the fabric for its reads are dropped (not sent on ``w_out``), and still free
  their entries,
- host posted writes to it on ``e_cpl`` are dropped,
- a host request to it on ``e_hreq`` is answered at once with a completer abort on ``e_scpl``,
  and is not sent on ``w_out``,
- each host request to it that is outstanding is answered with a completer abort, once every
  completion of port *p* below the mark has passed the gate and finished its host-table lookup.

Software releases the port by writing 1 to ``DPC_STATUS.TRIGGER_STATUS``. The release takes
effect once both tracker walks are done and the buffer holds no TLP of the port. Until then
``TRIGGER_STATUS`` and ``DPC_STATUS.BUSY`` read 1 and the port stays contained. On release the
mark and ``TRIGGER_REASON`` return to 0 and ``w_contain[p]`` falls. Read-table entries of the port
that were marked during containment stay marked, so late completions for them are dropped after the
release too. The entries that the host walk aborted stay held after the release until ``w_in`` has
been empty (see Host requests and the host table), so a device answer that waited in front of
``w_in`` across the containment misses after the release and never answers a later request.

``BUSY`` is set in the cycle the port becomes contained. It stays set until the read-table walk has
marked the port's reads and the host walk has answered every host entry of the port, and it is set
again from a release request until the release takes effect. The last abort of the host walk may
still wait on ``e_scpl`` when ``BUSY`` falls. While ``TRIGGER_STATUS`` reads 0, ``BUSY`` reads 0.

Device reads and the read table
-------------------------------

The read table has ``TRACKER_ENTRIES`` entries (512 as built). The transaction layer sends an
MRd only against a non-posted credit. After a core reset it holds no credits. The block grants
``TRACKER_ENTRIES`` credits, one ``w_in_np_credit`` pulse a cycle, once ``e_cpl_flushed`` is
high. Later it returns one credit when an entry is freed and one when an MRd is dropped at the
gate, at most one pulse a cycle, queueing the rest. An MRd that was given a sequence number
always returns its credit, also when it is left open and then closed as malformed by a following
first beat, because it reaches the gate and is dropped there. An MRd whose own first beat closes a
TLP left open is discarded without a sequence number and never returns its credit, so the
transaction layer loses that credit until the next core reset.

A released MRd takes a free entry, which stores its requester ID, tag, port, TC, Attr (bit 2 from
``hdr[18]``, bits 1:0 from ``hdr[13:12]``) and Address[6:0] (formed as for host requests below). It leaves on ``e_req`` with a 10-bit tracker tag: bit 9 the generation, bits 8:0
the entry index (Tag[9] in T9, Tag[8] in T8, Tag[7:0] in the tag field). With more than 512
entries, index bit 9 replaces bit 0 of the requester ID (a phantom function), and the
completion's requester ID bit 0 gives it back. The generation is a
flop that a core reset does not clear and that toggles on every core reset.

A completion on ``e_cpl`` (Cpl or CplD) is looked up by its tag. It matches when its entry is
valid and its generation bit equals the current generation. An unmatched completion, or one whose
index is at or beyond ``TRACKER_ENTRIES``, is dropped and sets ``GLOBAL_STATUS.FABRIC_UNEXPECTED``. A matched completion leaves on ``w_out`` with the
entry's port, and with Requester ID, Tag, TC and Attr restored from the entry, unless the entry
is marked by a containment walk or its port is contained, in which case it is dropped. The
completion is the last of its read, and frees the entry, when it has no data, or its status is
not SC, or its Byte Count is at most 4 × Length − Lower Address[1:0].

``e_cpl`` also carries host posted writes (MWr), sent on ``w_out`` to ``e_cpl_port`` unchanged,
or dropped when that port is contained. Any other TLP on ``e_cpl`` is dropped and sets
``GLOBAL_STATUS.FABRIC_MALFORMED``.

Host requests and the host table
--------------------------------

A host request on ``e_hreq`` (a memory, I/O or configuration request without or with one dword of
data in ``e_hreq_data``) takes one of 64 host entries, which stores its requester ID, 10-bit tag,
TC, Attr, Byte Count, Address[6:0] and port. Address[6:2] comes from the address field of a memory
request (Type 00000 or 00001) and Address[1:0] is the position of the lowest bit set in First DW BE (0 when none is
set). Both are 0 for I/O and configuration requests. It leaves on
``w_out`` to ``e_hreq_port`` (only the first dword of ``w_out_data`` carries information) with
its tag replaced by an 8-bit host tag: bit 7 the reset
generation, bit 6 the entry's own generation, bits 5:0 the entry index, and T9 and T8 clear. Its
data dword goes in ``w_out_data[31:0]``. The value of the entry generations after a core reset is not
part of the interface, so a device must return the tag as it received it and must not expect a
particular bit 6 in the first tag of an entry. ``e_hreq_ready`` is low while every entry is in use or held after an abort (below), while the
requests already taken could claim every remaining entry, and for one host timeout after a core
reset (below).

The device's completion enters on ``w_in``, is checked and gated like any TLP, and is looked up
by its tag when the gate releases it. A completion dropped at the gate (by a failed check, at or
above the mark, or blocked) gets no lookup, so it frees no entry and does not set error bit 3. It
matches when the entry is valid, both generation bits agree and the entry's port is
the TLP's port. A matched completion leaves on ``e_req`` with the host's tag restored, and frees
the entry when it is the last (the rule of the read table). An unmatched one is dropped and sets
error bit 3 of its port.

Every host request is ended exactly once, either by its last completion or by one completer abort.
An entry is answered with a completer abort and freed when its port is contained (see above) and
when it times out. A timer counts only the cycles in which the block takes ``w_in``: every
cycle in which ``w_in_ready`` is high, and the first cycle after a core reset. It advances one
step every 256 such cycles and ticks at the end of a step once the steps since its last tick,
counted from 0, have reached ``HOST_TIMEOUT``, so it ticks every (``HOST_TIMEOUT`` + 1) × 256
counted cycles while the register is not written. A write takes effect at the next step. An
entry ages only once its request has transferred on ``w_out``, and times out at the third tick
after that, so between 2 and 3 tick periods after the device got the request. While the buffer
refuses ``w_in`` the timer stands still, so the time in which the block keeps a device answer
off ``w_in`` does not age its request. An answer that waits behind other TLPs that do move on
``w_in`` can still reach ``w_in`` after its request timed out. The host then gets the completer
abort although the device answered in time, and the answer misses at its lookup (see the hold
below). No entry is aborted before its request has transferred on ``w_out`` or has been dropped
in the block because its port was contained, so no host request is sent after its completer
abort. Aborts from the host table (timeouts and host walks) leave ``e_scpl`` at most one every
three cycles, so when many entries expire together the last abort can follow its tick by about
200 cycles, more under ``e_scpl_ready`` backpressure. The abort of a request to a contained port,
answered from its input slot, can follow the previous abort after two cycles. When the device
splits its answer into several completions and the entry times out or its port is contained before
the last one, the completions already looked up are still forwarded on ``e_req``, the abort ends
the request on ``e_scpl``, and the remaining completions are dropped. The abort can leave
``e_scpl`` while such a completion still waits for ``e_req_ready``. The order between the two
ports is not defined, and a receiver must not depend on it.

An entry freed by an abort is held, and handed out again only once ``w_in`` has been empty at the
rising edge of ``clk`` at which ``e_scpl_valid`` rises with the abort, or at a later edge, and
every TLP of its port whose first beat was accepted on ``w_in`` before that edge has passed the
gate. ``w_in`` is empty at an edge when ``w_in_valid`` is low and every TLP begun on it has had
its last beat. The devices keep ``w_in_valid`` high while they have a TLP to send (see the
integration notes), so at that edge every TLP sent before the abort has been accepted. An answer
sent before its request's abort, by the timer or by a host walk alike, therefore reaches its
lookup while the entry is held, however long it waited in the buffer or in front of ``w_in``,
and whatever held it there. It misses, is dropped and sets error bit 3 of its port, and never
answers a later request. The rule does not depend on the timer, so it also covers an answer that
reached ``w_in`` after its request timed out.

A held entry counts as in use for ``e_hreq_ready``. A port's held entries are let go together,
once no abort of the port still waits for an empty ``w_in`` and its TLPs have passed, so every
abort of the port starts the wait again for all of them. While ``w_in`` carries TLPs without an
empty edge, aborted entries stay held, and once every entry is in use or held ``e_hreq_ready``
stays low until ``w_in`` empties. At one beat per cycle this takes a gap of one cycle between
TLPs.

In release 1.0 an abort toggles the entry's own generation, so a late completion for it misses and
is dropped with error bit 3. The entry generation is a single bit, so after a second abort of the
same entry a late completion for the first request matches again and can be taken as an answer to
the request that holds the entry then. A device must therefore not answer a host request after its
completer abort. This is a known limit of the block, which catches such a late completion only
until the entry has been aborted once more.

From release 1.1 the entry generation toggles at every free, by the last completion as well as by
an abort. The table chooses the next entry when it hands one out: the first entry above it that
is free at that moment, wrapping from 63 to 0. After a core reset the first request takes entry 0.
When every entry was in use, the next request takes the first entry freed after that, and the
lowest of those freed in one cycle. An entry is handed out only
after its free has taken effect, so a new request always carries the new generation. A
completion for an earlier use of an entry, such as one beyond the Byte Count of its request or
one after the request's completer abort, therefore misses, is dropped and sets error bit 3 of
its port. The generation is a single bit, so such a completion can match again once the entry
has been freed twice more. While every other entry is free that takes 128 requests, so a
completion that reaches the host lookup within the next 127 requests of the block always misses.
Entries that stay in use are skipped by the search, which shortens the window: with *n* entries
held, a freed entry comes round again after 64 − *n* requests, and its tag after twice that. For
example, with requests taken one at a time, request *k* takes entry *k* mod 64, and its tag comes
back with request *k* + 128.

A completer abort on ``e_scpl`` has this header, and ``e_scpl_port`` gives the port:

.. list-table::
   :header-rows: 1

   * - Dword
     - Contents
   * - 0
     - Fmt 000, Type 01010, TC and Attr of the request, Length 0, all other bits 0
   * - 1
     - Completer ID 0, status 100 (CA), BCM 0, Byte Count of the whole request
   * - 2
     - the request's Requester ID and 10-bit tag (Tag[9:8] in T9 and T8), Lower Address =
       Address[6:0]
   * - 3
     - 0

The abort carries the Lower Address and Byte Count that the PCI Express Base Specification
(section Completion Rules) gives for a single completion of the whole request, also when some
completions of the request were already forwarded. For a memory read (Type 00000 or 00001)

  Byte Count = (4 × Length − Address[1:0] − *t*) mod 4096,

where *t* is the number of disabled bytes behind the last enabled one: 0, 1, 2 or 3 for Last DW
BE 1xxx, 01xx, 001x and 0001, with First DW BE in its place when Length is 1, and 3 when that
field is 0000. A Length of 0 counts as 1024. For an I/O or configuration request, Byte Count is
4 × Length (4) and Lower Address is 0. Some examples:

.. list-table::
   :header-rows: 1

   * - Request
     - Lower Address[1:0]
     - Byte Count
   * - MRd, Length 1, First DW BE 1100
     - 2
     - 2
   * - MRd, Length 1, First DW BE 1001
     - 0
     - 4
   * - MRd, Length 1, First DW BE 0000
     - 0
     - 1
   * - MRd, Length 16, First DW BE 1000, Last DW BE 0111
     - 3
     - 60
   * - MRd, Length 0, First DW BE 1110, Last DW BE 1111
     - 1
     - 4095
   * - CfgRd, First DW BE 0010
     - 0
     - 4

After a core reset
~~~~~~~~~~~~~~~~~~

The timer restarts with every core reset, and ``e_hreq_ready`` stays low until its third tick,
which is when an entry taken in the first cycle out of reset would time out. Like every tick, it
comes one cycle later for each cycle in which ``w_in_ready`` is low after it first rose. The reset sets
``HOST_TIMEOUT`` to 0x003F, and the timer uses the register as it stands, so a write during the
wait changes the wait by the rule above. Counting the first rising edge of ``clk`` at which
``rst_n`` is high as edge 0, ``e_hreq_ready`` rises at edge 768 × (``HOST_TIMEOUT`` + 1) + 2,
plus those cycles, and is low before it, so the first request can be taken at the next edge. With the reset value
and ``w_in_ready`` high throughout, that is edge 49,154, a wait of 3 × 64 × 256 = 49,152 cycles (44.7 us) beyond the two cycles that
``e_hreq_ready`` needs without it. The same formula holds for a value written within the first
256 cycles, so with 0 written at once (and ``w_in_ready`` high) ``e_hreq_ready`` rises at edge 770. A request offered
earlier waits on ``e_hreq`` until then.

The wait keeps a host tag from being reused while the answer to a request from before the reset
can still arrive. Requests taken after a core reset carry the other reset generation, so an old
completion can only match after a second core reset has toggled the generation back, and no
request is taken until the wait after that second reset is over. A completion for a request
taken before a core reset therefore never matches a later request if it reaches the host lookup
within the wait after ``rst_n`` rises at the end of that reset. It misses, like every completion
during the wait, and sets error bit 3 of its port. For example, with ``HOST_TIMEOUT`` at 0x003F
a device may answer up to 49,152 cycles after the reset, however soon a second core reset
follows. A device that answers later than the wait, after two core resets, can still have its
completion matched to a new request of its port with the same host tag.

Order on ``w_out``
------------------

``w_out`` carries fabric completions and host posted writes from ``e_cpl`` and host requests from
``e_hreq``, in the order they were accepted on their inputs. A TLP on ``e_cpl`` takes its place
with its first beat, and goes first when that beat is accepted in the same cycle as a request on
``e_hreq``. A host request accepted after the first beat of a multi-beat ``e_cpl`` TLP therefore
waits for the whole TLP, even while its later beats are still to come. TLPs that are dropped take
no place. The beats of one TLP are never interleaved with another.

Registers
---------

The APB4 slave has 32-bit registers at word addresses. Port *p* has its registers at
0x040 × *p*, and the global registers start at 0x200. An access to an unmapped or unaligned address, or any
access while the core is in reset, completes with ``apb_pslverr`` high, reads 0 and writes
nothing. Resets gives the ``pclk`` edges at which a core reset starts and stops refusing accesses.
Writes honour ``apb_pstrb`` per byte, and writes to read-only bits are ignored without
an error. Writing 1 to TRIGGER_STATUS of a port that is not contained does nothing. Accesses take several ``pclk`` cycles, because
every register lives in the ``clk`` domain and ``apb_pready`` waits for the crossing (about seven
``pclk`` cycles, and a few ``clk`` cycles more for ``LOG_DATA``).

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Bits
     - Access
     - Reset
     - Description
   * - 0x00
     - ERR_STATUS
     - [6:0]
     - RW1C
     - 0
     - one bit per error class of the table above
   * - 0x04
     - ERR_MASK
     - [6:0]
     - RW
     - 0
     - masks the error class
   * - 0x08
     - ERR_SEVERITY
     - [2:0]
     - RW
     - 0x1
     - 1 makes an uncorrectable error fatal
   * - 0x0C
     - DPC_CTRL
     - [1:0] TRIGGER_EN, [2] INT_EN, [3] SW_TRIGGER
     - RW, SW_TRIGGER write 1 (reads 0)
     - 0
     - trigger enable (0 off, 1 fatal, 2 and 3 non-fatal or fatal), interrupt enable, software
       trigger
   * - 0x10
     - DPC_STATUS
     - [0] TRIGGER_STATUS, [2:1] TRIGGER_REASON, [3] BUSY
     - [0] RW1C, rest RO
     - 0
     - contained; cause (0 uncorrectable error in a TLP, 1 ERR_NONFATAL, 2 ERR_FATAL,
       3 software); walks or release still pending. Writing 1 to bit 0 requests the release.
   * - 0x14
     - DPC_MARK
     - [9:0] MARK, [16] VALID
     - RO
     - 0
     - the port's mark
   * - 0x18
     - LOG_STATUS
     - [6:0] COUNT, [8] OVERFLOW, [31] CLEAR
     - RO, CLEAR write 1 (reads 0)
     - 0
     - records held; an error was not logged because the log was full; empties the log and
       clears OVERFLOW
   * - 0x1C
     - LOG_SEL
     - [5:0] RECORD, [10:8] WORD
     - RW
     - 0
     - selects one dword of one record
   * - 0x20
     - LOG_DATA
     - [31:0]
     - RO
     - 0
     - bits [32 × WORD + 31 : 32 × WORD] of record RECORD, undefined for a record not yet
       written
   * - 0x24
     - SEQ
     - [9:0]
     - RO
     - 0
     - the next sequence number of the port

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Description
   * - 0x200
     - CTRL
     - [2:0] MPS, [3] ECRC_EN
     - RW
     - 0x9
     - maximum payload size, 128 << MPS bytes (6 and 7 as 5); ECRC checking enabled
   * - 0x204
     - GLOBAL_STATUS
     - [0] FABRIC_UNEXPECTED, [1] FABRIC_MALFORMED
     - RW1C
     - 0
     - a completion on ``e_cpl`` matched no entry; an illegal TLP arrived on ``e_cpl``
   * - 0x208
     - HOST_TIMEOUT
     - [15:0]
     - RW
     - 0x003F
     - host-entry timer tick, (value + 1) × 256 cycles
   * - 0x20C
     - TRACKER_USE
     - [9:0]
     - RO
     - 0
     - read-table entries in use
   * - 0x210
     - HOST_USE
     - [6:0]
     - RO
     - 0
     - host entries in use

A hardware event that sets a status bit in the same cycle as a write that clears it leaves the bit
set.

``HOST_USE`` counts host-table entries. A request is counted from the cycle it takes its entry,
which can be some cycles after it was accepted (up to three requests wait in input slots), and a
request to a contained port takes none. An entry is freed at the lookup of its last completion,
before that completion leaves on ``e_req``, and an entry aborted by the host table leaves the count
when it is let go (see Host requests and the host table), not when its abort is chosen.
``HOST_USE`` therefore equals the number of host requests still open only while ``e_hreq``,
``e_req`` and ``e_scpl`` are idle and no entry is held.

Header log
~~~~~~~~~~

Each port's log holds 64 records of 256 bits, written in order from record 0. A record is written
for each TLP with at least one unmasked error of bits 0, 1, 2, 4, 5 or 6 while COUNT is below 64.
With the log full the record is lost and OVERFLOW is set, and the records already held stay.

.. list-table::
   :header-rows: 1

   * - Record bits
     - Contents
   * - [127:0]
     - the TLP's header as received
   * - [159:128]
     - its prefix (0 when absent)
   * - [223:160]
     - timestamp: a 64-bit count of ``clk`` cycles. A TLP whose last beat transfers at edge *A*,
       counting edges as in Resets (edge 0 is the first rising edge of ``clk`` at which ``rst_n``
       is high), gets *A* + 2. For a TLP closed by a first beat, that beat counts as its last.
   * - [230:224]
     - the TLP's unmasked error bits
   * - [231]
     - the TLP met the trigger condition
   * - [241:232]
     - its sequence number
   * - [243:242]
     - its port
   * - [255:244]
     - 0

RAS outputs
~~~~~~~~~~~

``ras_err_cor``, ``ras_err_nonfatal`` and ``ras_err_fatal`` pulse high for one ``clk`` cycle for
each unmasked error of that severity (one pulse per TLP and severity). Pulses of errors found in
consecutive cycles are adjacent, so an output can stay high for several cycles, and the RAS
controller counts the cycles in which it is high, not its rising edges. The pulse for an error
found by the check comes five cycles after the cycle in which the TLP's last beat was accepted
(for a TLP closed by a first beat, that beat). The pulse for error bit 3 follows the lookup at the
gate instead. That lookup comes once every TLP that entered the buffer before the completion has
passed the gate, so behind a full buffer the pulse can come well over a hundred cycles after the
completion's last beat, even with ``e_req_ready`` high throughout. ``ras_contained[p]`` equals
``w_contain[p]``. ``ras_irq`` is high while any port has TRIGGER_STATUS and INT_EN both set. It
is registered and follows both bits one cycle later, so with INT_EN set it rises and falls in the
same cycle as ``w_contain[p]``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every core flop and register returns to its reset value, except the two generation bits
       (read table and host table), which toggle. Buffered TLPs, outstanding reads and outstanding
       host requests are lost, every port is released and the logs are emptied. The ``ready``
       outputs are low from just after edge 1 and the ``valid`` outputs, ``w_in_np_credit`` and
       the ``ras`` outputs from edge 2 (edges counted from the fall of ``rst_n``, below), and all
       stay low until the core leaves reset. Every APB access that is waiting or that begins while
       the synchronized reset is low completes with ``apb_pslverr``, except one that the core
       answered before its reset (see Where requests meet).
       After ``rst_n`` rises, ``e_hreq_ready`` stays low for one host timeout (see Host requests
       and the host table).
   * - ``presetn`` alone
     - Only the APB side returns to reset. Counting the first rising edge of ``pclk`` at which
       ``presetn`` is low as edge 1, ``apb_pready`` and ``apb_pslverr`` are low from edge 2 (just
       after it) for as long as ``presetn`` stays low, whatever state the APB side's flops start
       in. Core registers keep their values. An access cut by the reset is performed once or not
       at all, provided the APB master is reset with it.
   * - both
     - As ``rst_n``, and the APB side as ``presetn``.

Counting the first rising edge of ``clk`` at which ``rst_n`` is low as edge 0, the synchronized
reset falls just after edge 1 and the core enters reset at edge 2. ``w_in_ready``, ``e_cpl_ready``
and ``e_hreq_ready`` fall with the synchronized reset, in the cycle before edge 2. A beat offered
at edge 0 or 1 is still accepted and then lost with the rest of the buffered traffic, and none is
accepted from edge 2 until the core leaves reset. The ``valid`` and credit outputs and
``w_contain`` fall at edge 2. Counting the first rising edge at which ``rst_n`` is high as edge 0,
``w_in_ready`` and ``e_cpl_ready`` rise at edge 2, so the first beat can transfer at edge 3. With ``e_cpl_flushed``
already high, the ``TRACKER_ENTRIES`` credit pulses of the grant follow one a cycle from edge 3,
and otherwise from the second edge after the first one at which ``e_cpl_flushed`` is high.
These edges hold for a reset pin that meets the synchronizer's setup time.

The APB side sees the core reset through its own synchronizer in ``pclk`` (``pclk_core_rst_n``).
Counting the first rising edge of ``pclk`` at which ``rst_n`` is high as edge 0,
``pclk_core_rst_n`` rises just after edge 1. The APB side raises its request to the core at the
second rising edge of ``pclk`` after the setup edge of an access (later when the acknowledge of
the previous access has not yet fallen), and only if ``pclk_core_rst_n`` is high at that edge.
Otherwise it raises no request, and the access completes with ``apb_pslverr`` high at the
fourth rising edge after its setup edge, reads 0 and writes nothing. For an access that finds
the APB side idle, this means that one whose setup edge is edge 0 or later is performed normally,
and one whose setup edge comes before edge 0 is refused. For example, with ``rst_n`` rising 0.2 ns
after the setup edge of a write, the write completes with ``apb_pslverr`` and the register keeps
its reset value, and with ``rst_n`` rising 0.3 ns before it, the write is performed. A request
once raised is answered by the core unless a new core reset cuts it, so at the end of a core
reset an access that completes without ``apb_pslverr`` has been performed and one that completes
with it has not. As for the core edges, this holds for a ``rst_n`` that meets the synchronizer's
setup time, and an access whose setup edge is within that time of edge 0 may fall on either side.

After a core reset the core side of the APB crossing takes a request only once it has seen the
request low, so no access is performed twice. An access that starts in the first ``pclk`` cycle
after either reset ends completes normally (it may wait in ``apb_pready``). A beat offered in the
first cycle after ``rst_n`` rises is accepted once ``ready`` rises.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Free and allocation of read-table entries, or of host entries, in one cycle
     - Both happen. The freed index is not handed out in that cycle. Tags of outstanding reads
       are always distinct, and so are the host tags of outstanding host requests.
   * - Containment walk and a completion lookup on one bank
     - The lookup goes first and the walk waits. A completion of a contained port is dropped
       wherever the walk stands.
   * - A walk reads an entry that is freed and reused in the same bank
     - The walk does not mark an entry that was freed or handed out again after it read it, so
       the new owner is never marked.
   * - ``e_cpl`` and ``e_hreq`` traffic around a change of ``w_contain[p]``
     - A TLP on ``e_cpl`` is judged against containment at its lookup, one or two cycles after it
       was accepted, and a request on ``e_hreq`` one cycle after it was accepted. ``e_cpl`` TLPs
       accepted in the four cycles before ``w_contain[p]`` rises or falls, and ``e_hreq`` requests
       accepted in the four cycles before it falls, may be handled as for either state of the port,
       and a receiver must not depend on which. Outside these windows an ``e_cpl`` TLP is handled
       by the level of ``w_contain[p]`` in the cycle it was accepted, apart from completions for
       marked read-table entries.
   * - A host request whose port is contained after it took its entry
     - It is not sent on ``w_out``, and the host walk answers it with a completer abort. One
       already offered on ``w_out`` (``w_out_valid`` high) when ``w_contain[p]`` rises stays
       offered until it transfers, and the walk's abort follows the transfer.
   * - A host request accepted while its port is contained (except in the four cycles before
       ``w_contain[p]`` falls), or waiting for ``w_out`` when its port becomes contained
     - It is not sent on ``w_out`` and gets exactly one completer abort, even if the release
       takes effect first. One already offered on ``w_out`` when ``w_contain[p]`` rises stays
       offered until it transfers, and still gets exactly one completer abort.
   * - A host entry that times out while its request waits for ``w_out``
     - It does not age until the request has transferred, so the request is sent and times out
       two to three ticks later.
   * - A device answer kept in front of ``w_in`` (``w_in_ready`` low) while its request's
       timeout runs
     - The timer stands still while ``w_in_ready`` is low, so the request does not age. An answer
       sent within the timeout is looked up as its request's answer, or, when it is still buffered
       at the abort, misses while the entry is held. It never answers a later request.
   * - A device answer sent before its request's abort and still behind other TLPs on ``w_in``
       (by a timeout while ``w_in`` moves slowly, or by a host walk)
     - The abort ends the request, and its entry stays held until ``w_in`` has been empty after
       the abort and the port's TLPs accepted before then have passed the gate. The answer misses
       at its lookup, is dropped and sets error bit 3 of its port, or is dropped at the gate while
       its port is contained. It never answers a later request.
   * - Record write and APB read of ``LOG_DATA`` on one log
     - The write goes first, and the read returns the record as written.
   * - Software trigger and a triggering TLP
     - The mark ends at the older of the two numbers. ``TRIGGER_REASON`` gives the first, and
       the TLP's when both come in one cycle.
   * - Software trigger of a contained port, also while its release waits
     - The trigger is ignored and a waiting release goes ahead, so the port ends released. To
       contain the port again, software writes ``SW_TRIGGER`` once ``TRIGGER_STATUS`` reads 0.
   * - A TLP numbered in the cycle of a software trigger
     - It counts as behind the trigger: its number is the mark, so it is dropped.
   * - A TLP of the port numbered while a release waits
     - The release does not take effect in that cycle, so the TLP is blocked and dropped like the
       rest, and the release follows once the buffer holds no TLP of the port.
   * - Software trigger and TLPs arriving
     - TLPs whose first beat was accepted before the APB write began are below the mark, and those
       accepted after it completed are blocked. Between the two the order is free.
   * - Release and buffered TLPs of the port
     - The release waits until the buffer holds none of them. Each is released or dropped by the
       mark as if no release had been asked.
   * - A second trigger while contained
     - The mark moves only to an older number. The error is logged as usual. A waiting release
       is not cancelled by it.
   * - A completion and an abort for one host entry
     - A lookup in the same cycle goes first. Whichever frees the entry first ends the request,
       and completions forwarded before an abort stay forwarded. A completion that misses because
       of the abort is dropped and sets error bit 3. The entry is not handed out again while a
       TLP of its port accepted before the abort is still buffered, so such a completion never
       answers a later request.
   * - ``e_cpl`` and ``e_hreq`` accepted in one cycle
     - The ``e_cpl`` TLP goes first on ``w_out``.
   * - A status bit set by hardware and cleared by APB in one cycle
     - The bit stays set.
   * - Log full
     - New records are lost, OVERFLOW is set, old records stay.
   * - Log clear and a new record in one cycle
     - The log is emptied and the record becomes record 0.
   * - Two non-fatal errors in one cycle (a check result and an unexpected completion)
     - Two ``ras_err_nonfatal`` pulses, the second in a later cycle, which can be the next one,
       so the output is then high for two cycles in a row.
   * - A completion for a host entry that its last completion already freed and a new request
       took again
     - From release 1.1 it misses, is dropped and sets error bit 3 of its port, and the new
       request gets exactly its own completions: the entry's generation toggled at the free.
       It matches only after the entry has been freed twice more (see Host requests and the host
       table). In release 1.0 it matches the new request when that request is for the same port,
       because the entry's own generation toggles only on an abort there.
   * - A completion for a host entry in the cycle after its last completion freed it
     - From release 1.1 it misses like any completion for a freed entry. The entry is handed out
       again only after its free, with the other generation.
   * - Several completer aborts waiting (timeouts, host walks and requests to a contained port)
     - The order on ``e_scpl`` is free. Each abort carries its request's Requester ID and tag,
       and a receiver must match it by them.
   * - An APB access and a hardware change of the register it addresses
     - A read returns the value in the ``clk`` cycle in which the core takes the request, and a
       write's condition (for example that the port is contained, for ``TRIGGER_STATUS``) is
       judged in that cycle. That cycle lies between the start of the access and ``apb_pready``,
       and within that span the order with port traffic is free.
   * - A write to ``ERR_MASK``, ``ERR_SEVERITY``, ``DPC_CTRL.TRIGGER_EN`` or ``CTRL`` while TLPs
       are in the check pipeline
     - TLPs whose last beat was accepted before the access began are judged by the old value, and
       TLPs whose first beat was accepted after ``apb_pready`` by the new one. For the TLPs
       between, the order is free. The mask of bit 3 applies at the host lookup instead.
   * - An APB access that the core answered just before a core reset
     - The access was performed. The APB side completes it with the core's answer when it takes
       the answer while ``pclk_core_rst_n`` is still high, and with ``apb_pslverr`` and read data
       0 when ``pclk_core_rst_n`` is already low. The answer does not change while the APB side
       may be taking it, since only the next answer replaces it.
   * - An APB access whose setup phase meets the end of a core reset
     - An access whose request would be raised while ``pclk_core_rst_n`` is low completes with
       ``apb_pslverr``, reads 0 and writes nothing. Once ``pclk_core_rst_n`` is high, accesses
       are normal. Resets gives the edges.
