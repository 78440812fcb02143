Waterbuck-DPC microarchitecture
===============================

The block has five units under the top ``waterbuck_dpc``. Device TLPs flow west to east through
``dpc_check`` and ``dpc_pwb``. Fabric traffic flows east to west through ``dpc_tracker``, which
also owns both tracker tables and the completer-abort path. ``dpc_regs`` holds the registers and
the APB crossing, and ``dpc_hdr_log`` the four header logs. The top holds the reset synchronizers,
gates the ``w_in_ready``, ``e_cpl_ready`` and ``e_hreq_ready`` pins with the synchronized core reset,
and wires the units together. This page fixes the signals between the units, so that each unit
can be built and tested alone.

All unit signals are in the ``clk`` domain except the APB side of ``dpc_regs``. Every unit takes
``clk``, ``rst_n`` (the synchronized core reset, active low, synchronous) and ``scan_en`` (the
clock-gate test enable). Per-port vectors are packed with port 0 in the low bits, for example
``cfg_err_mask[27:0]`` holds port *p* in bits [7\ *p* + 6 : 7\ *p*].

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
     - Behaviour
   * - ``dpc_sram_2p_128x64``
     - ``clk``, ``wr_en``, ``wr_addr[6:0]``, ``wr_data[63:0]``, ``rd_en``, ``rd_addr[6:0]``,
       ``rd_data[63:0]``
     - ``fakeregfile_128x64``. Read data appears after the edge that samples ``rd_en`` and holds
       until the next read. A read and a write of one address in one cycle return undefined data.
   * - ``dpc_sram_2p_64x64``
     - as above with 6-bit addresses
     - ``fakeregfile_64x64``
   * - ``dpc_sram_1p_64x256``
     - ``clk``, ``en``, ``wr``, ``addr[5:0]``, ``wr_data[255:0]``, ``rd_data[255:0]``
     - ``fakeram7_64x256``. With ``en`` and not ``wr`` the word is read, data after the edge.
   * - ``dpc_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ICG cell, ``test_enable`` tied to ``scan_en``
   * - ``dpc_sync``
     - ``clk``, ``rst_n``, ``d``, ``q`` (parameter ``WIDTH``, reset value 0)
     - two flops, the first of which feeds nothing else

Check pipeline to buffer (``chk_`` to ``dpc_pwb``)
------------------------------------------------

``dpc_check`` owns the ``w_in`` boundary flops and ``w_in_ready``. It passes every accepted beat
to ``dpc_pwb`` one cycle after the boundary (stage 1), and the result of each TLP three cycles
after its last beat. Results come in TLP order.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``chk_beat_valid``
     - 1
     - a beat is passed this cycle
   * - ``chk_beat_sop``, ``chk_beat_eop``
     - 1 each
     - first and last beat
   * - ``chk_beat_port``
     - 2
     - port, on every beat
   * - ``chk_beat_hdr``
     - 128
     - header, on the first beat
   * - ``chk_beat_data``
     - 512
     - data beat
   * - ``chk_beat_prefix``
     - 32
     - prefix, on the first beat (0 when absent)
   * - ``chk_beat_seq``
     - 10
     - sequence number, on the first beat
   * - ``chk_beat_blocked``
     - 1
     - the port was contained when the number was assigned, on the first beat
   * - ``chk_beat_class``
     - 3
     - on the first beat: 0 MWr, 1 MRd, 2 Msg or MsgD, 3 Cpl or CplD, 4 error message,
       7 illegal
   * - ``chk_beat_has_data``
     - 1
     - on the first beat: the TLP carries payload, so its beats go to the data SRAMs
   * - ``chk_result_valid``
     - 1
     - the oldest unchecked TLP is checked
   * - ``chk_result_clean``
     - 1
     - it has no error of bits 0 to 2
   * - ``chk_result_triggers``
     - 1
     - it meets the trigger condition
   * - ``chk_result_reason``
     - 2
     - TRIGGER_REASON that it would set (0, 1 or 2)
   * - ``chk_seq_next``
     - 40
     - each port's next unassigned sequence number
   * - ``pwb_accept_ok``
     - 1
     - from ``dpc_pwb``: the buffer can take every beat that the boundary may send in the next
       four cycles, a header, a descriptor and a prefix. ``dpc_check`` registers it into
       ``w_in_ready``.
   * - ``pwb_contained``
     - 4
     - from ``dpc_pwb``: the port's mark is valid

Check pipeline to registers and log (``evt_``)
---------------------------------------------

One event per TLP with at least one unmasked error, in the cycle its result is known.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``evt_valid``
     - 1
     - event this cycle
   * - ``evt_port``
     - 2
     -
   * - ``evt_errors``
     - 7
     - the unmasked error bits (bit 3 is always 0 here)
   * - ``evt_fatal``, ``evt_nonfatal``, ``evt_cor``
     - 1 each
     - severities among the unmasked bits, for the RAS pulses
   * - ``evt_triggers``
     - 1
     - the TLP meets the trigger condition
   * - ``evt_seq``
     - 10
     -
   * - ``evt_hdr``, ``evt_prefix``
     - 128, 32
     - for the record
   * - ``evt_log``
     - 1
     - a record is to be written

Buffer and gate to tracker (``pwb_``, ``trk_``)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pwb_alloc_valid``
     - 1
     - a released MRd takes an entry this cycle
   * - ``pwb_alloc_rid``, ``pwb_alloc_tag``, ``pwb_alloc_port``, ``pwb_alloc_tc``, ``pwb_alloc_attr``, ``pwb_alloc_addr``
     - 16, 10, 2, 3, 3, 7
     - the entry's contents
   * - ``trk_alloc_tag``
     - 10
     - to ``dpc_pwb``, combinational from flops: the tracker tag that the allocation in this cycle gets
   * - ``pwb_np_drop``
     - 1
     - an MRd was dropped at the gate, so its credit returns
   * - ``pwb_hlook_valid``
     - 1
     - a released completion looks up the host table this cycle
   * - ``pwb_hlook_tag``, ``pwb_hlook_port``, ``pwb_hlook_last``
     - 8, 2, 1
     - its tag field, port, and whether it is the last completion of the request
   * - ``trk_hlook_hit``
     - 1
     - same cycle, from flops: the entry matches, and is freed if ``pwb_hlook_last``
   * - ``trk_hlook_host_tag``
     - 10
     - one cycle later: the host's tag from the table SRAM
   * - ``pwb_contained``
     - 4
     - the port's mark is valid
   * - ``pwb_contain_start``
     - 4
     - one-cycle pulse when the port's mark becomes valid: the walks start
   * - ``pwb_hwalk_ok``
     - 4
     - level: the port is contained and no TLP of it numbered before containment is left in the
       buffer or ahead of the host lookup
   * - ``trk_walk_busy``
     - 4
     - a walk of the port is pending or running
   * - ``pwb_accept_ok``
     - 1
     - level, from flops: the buffer can take another TLP, which ``dpc_check`` registers as
       ``w_in_ready``. The host table registers it the same way (``win_open``, high out of reset)
       and its timer counts only cycles in which that copy is high

Registers to the other units (``cfg_``, ``reg_``)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cfg_err_mask``, ``cfg_err_sev``, ``cfg_trigger_en``
     - 28, 12, 8
     - per-port ERR_MASK, ERR_SEVERITY, TRIGGER_EN
   * - ``cfg_mps``, ``cfg_ecrc_en``
     - 3, 1
     - CTRL fields
   * - ``cfg_host_timeout``
     - 16
     - HOST_TIMEOUT, which times the host entries and the wait for ``e_hreq`` after a core reset
   * - ``reg_sw_trigger``
     - 4
     - one-cycle pulse, software trigger of the port
   * - ``reg_release``
     - 4
     - one-cycle pulse, release requested
   * - ``pwb_mark``
     - 40
     - each port's mark
   * - ``pwb_reason``
     - 8
     - each port's TRIGGER_REASON
   * - ``pwb_release_pending``
     - 4
     - a release was asked and has not taken effect
   * - ``trk_unexp_valid``, ``trk_unexp_port``
     - 1, 2
     - a device completion matched no host entry (error bit 3)
   * - ``trk_fabric_unexpected``, ``trk_fabric_malformed``
     - 1 each
     - pulses for GLOBAL_STATUS
   * - ``trk_read_use``, ``trk_host_use``
     - 10, 7
     - entries in use

Registers to the log (``log_``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``reg_log_rd_valid``
     - 1
     - level until acknowledged: read one dword of a record
   * - ``reg_log_rd_port``, ``reg_log_rd_record``, ``reg_log_rd_word``
     - 2, 6, 3
     -
   * - ``log_rd_done``, ``log_rd_data``
     - 1, 32
     - one-cycle pulse with the dword
   * - ``reg_log_clear``
     - 4
     - one-cycle pulse, empty the port's log
   * - ``log_count``, ``log_overflow``
     - 28, 4
     - LOG_STATUS fields
