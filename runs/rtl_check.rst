RTL comparison of the netlist
=============================

Sign-off's ``rtl`` check in run ``full`` (final database of ``final_6b``) failed, while ``equiv``
proved the final netlist equal to the synthesized one, so the difference lay between the RTL and
synthesis::

    registers  2949 of 11879 registers' next states differ from the RTL: u_tracker.cpl_full,
               u_check.s2_digest, u_check.s2_poisoned, u_check.u_ecrc.s2_has_data,
               u_check.u_ecrc.s2_remainder[0] and 2944 more
    macros     1 of 3248 macro inputs differ from the RTL: u_tracker.u_host.u_sram.u_macro/ren_in

Diagnosis
---------

``points.txt`` of the check lists 2,948 registers as unmatched, one as differing and 48 RTL
registers as present only in the RTL. The 48 are the root of the cascade: a register whose inputs
include an unpaired register cannot be paired either. Each of the 48 is missing from
``1_synth.v`` by name, and each has a twin with the same input and clock:

.. list-table::
   :header-rows: 1

   * - Only in the RTL
     - Twin that synthesis kept
   * - ``u_check.tlp_has_data``, ``tlp_poisoned``, ``tlp_digest`` (loaded on the first beat)
     - ``u_check.s2_hdr`` bits of the same header field, on the same gated clock
   * - ``u_tracker.cpl_head``, ``out_ready_last``, ``out_was_empty``, ``offer_cpl_last``
     - the slot-select copies ``u_tracker.g_out_select[7].head_copy`` and its ready, empty and
       offer copies
   * - ``u_tracker.abort_read_pending``
     - ``u_tracker.u_host.abort_read``
   * - ``u_pwb.header[15]``, ``headers_counted``, ``beats_counted``, ``prefixes_counted``,
       ``u_pwb.u_egress.g_entry[0..1].value[32]``, ``evt_cor`` and the rest
     - equal registers elsewhere in the same or a neighbouring unit

A Yosys run of the ORFS ``synth -run :fine`` script on the RTL shows the merge for the tracker
(``select -list w:u_tracker.cpl_head %ci1`` returns ``g_out_select[7].head_copy``), and the
checker's own reading of the 48 names confirms it for the others. The cause is ``opt_merge``,
which folds two flip-flops with the same D, clock and enable into one, across module boundaries
once the design is flat. The merge is logically sound, but the kept register carries the other
one's name, and sign-off's comparison then has no partner for the RTL register and stops pairing
everything behind it. No state machine was extracted (``fsm_detect`` found none) and nothing was
retimed.

Fix
---

Synthesis marks every register ``keep`` before the ORFS script optimises
(``flow/synth_keep.tcl``, sourced as ``SYNTH_CANONICALIZE_TCL``), so no two registers merge.
``fsm_extract`` crashed (signal 11) on the kept registers, so ``-nofsm`` is now part of
``SYNTH_ARGS``; it extracted no state machine before either.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Flops
     - Cells
     - Area (um2)
     - Registers only in the RTL
     - Sign-off ``rtl``
   * - synthesis of d1797b3 as frozen
     - 11,898
     - 56,971
     - 18,089
     - 48
     - FAIL, 2,949 registers and one macro input
   * - the same RTL with registers kept (run ``synth_keep``)
     - 11,934
     - 55,137
     - 17,936
     - 0
     - PASS, 7 of 7 items, 451 s

The passing run compared the kept netlist, linked into a database on its own, with the RTL of
d1797b3 (``signoff run --only rtl`` on a scratch configuration). Its notes::

    note: compared only with scan_en = 0
    note: not a full proof: 75 of 40553 compare points rest on 20000 random cycles
          (u_check.u_ecrc.s2_block[0], u_check.u_ecrc.s2_block[10], ... and 72 more)

The 75 points are the ECRC stage's block and expected-remainder registers, whose cones are the
CRC matrix; the check counts them as passed on random simulation, and says so. Two flip-flops
still come out of synthesis without a register name (``_92643_``, ``_92644_``); the check paired
them by function.

Second cause: a read-port copy of a kept register
-------------------------------------------------

The closing run's netlist, synthesized with every register kept, failed ``rtl`` again::

    registers  1678 of 11923 registers ... u_regs.req_strb differs, 18 registers of the final
               netlist have no partner (u_regs.u_slave.req_wdata[30:16], u_tracker.u_look.q[27],
               _90189_, _90190_)

The check's ``points.txt`` lists 1,677 unmatched registers, all in the descriptor table
(``u_pwb.u_desc.g_entry[N].value[15:3]`` of 128 entries and ``u_pwb.u_desc.head[15:3]``). The dead
registers (``req_wdata[30:16]``, which the register core never reads, and ``u_look.q[27]``, a
constant) have no loads, so nothing behind them can fail, and the passing run ``synth_keep`` had
them too. The cascade starts at ``_90189_`` and ``_90190_``. They have the D input and clock of
``u_pwb.u_desc.waiting_read[1:0]``: ``memory_dff`` moved the read-address register into the read
port of the four-entry ``waiting`` array, and ``memory_map`` rebuilt it as a flop without a name.
Before registers were kept, ``opt_merge`` folded the copy back into the named register. With
``keep`` the copy stays and drives the read multiplexer, whose output ``incoming[15:3]`` feeds every
descriptor entry, while the named register drives only the counters.

Synthesis now runs with ``-nordff`` (``SYNTH_ARGS`` in ``flow/config.mk``), so no register moves
into a memory port. A flat sweep before ``keep`` also removed the dead registers, but it renamed
about 1,200 registers after neighbouring nets and failed ``crossings``, so it was dropped.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Area (um2)
     - Sign-off ``rtl``
     - Sign-off ``crossings``
   * - closing run (``keep``)
     - 53,915
     - 17,845
     - FAIL, 1,678 registers
     - PASS
   * - flat sweep before ``keep``
     - 56,110
     - 18,002
     - PASS, 564 s
     - FAIL, 15 unlisted crossings (renamed ``u_regs.ack_rdata``)
   * - ``keep`` and ``-nordff`` (run ``synth_nordff``)
     - 55,027
     - 17,927
     - PASS, 7 of 7, 423 s
     - PASS, 8 of 8

Both checks ran on the synthesized netlist linked into a database on its own, with a scratch
configuration. The RTL of that run had the ready-pin gating of review D10 but not the tracker and
APB fixes that landed with it. ``rtl`` notes 34 of 40,518 compare points (ECRC block registers)
resting on 20,000 random cycles.

Closing run: one register left
------------------------------

In the closing run (``closing2``) the final netlist has one register whose next state differs from
the RTL, and 17 registers without a partner, which the check only notes::

    fail registers: 1 of 11923 registers' next states differ from the RTL: u_regs.req_strb
    only in the final netlist: u_regs.u_slave.req_wdata[16] ... req_wdata[30], u_tracker.u_look.q[27]

All of them are flops that nothing reads: the register core uses ``req_strb[0]``, ``[1]`` and
``[3]`` and ``req_wdata[15:0]`` and ``[31]``, and ``u_look.q[27]`` is a constant. Sign-off's reading
of the RTL removes them. Synthesis keeps them, because every register carries ``keep``, and the
scan chains then join their outputs, so in the final netlist they have loads. In the final netlist
the four ``req_strb`` flops have the same data logic (``apb_pstrb`` behind the APB reset) and the
same gate enable on two copies of the hold gate, so the difference must come from how the check
pairs a register whose bit 2 exists on one side only. That pairing was not looked into, and the
synthesized netlist, where the dead flops have no load, passed. The flops serve no function, so
the fix is to stop registering those bits in the RTL, or to remove registers without loads in
synthesis after flattening without renaming the others, followed by a new closing run.

The never-read flops removed in the RTL
---------------------------------------

Commit 9dfbc34 stops registering what nothing reads. ``dpc_apb_slave`` holds only the write-data
and strobe bits that the register core reads (``req_wdata`` is ``{pwdata[31], pwdata[15:0]}``
and ``req_strb`` is ``{pstrb[3], pstrb[1:0]}``), and ``dpc_regs`` hands the core the full
32-bit and 4-bit words with zeros in the other bits, which no register field uses. The tracker's
lookup register holds the function number only with 11-bit tags, where it extends the tag; at
512 entries it is not held. Behaviour at the pins is unchanged, so no bench case can fail
before the change: sign-off's bench (16 of 16), coverage (99.25% of lines, 98.95% of branches)
and mutant runs (100%, 100% in control) pass on 9dfbc34 as before (``make function``, 2,146 s),
and the four-state reset simulation passes 56 of 56.

Synthesis of 9dfbc34 gives 55,382 cells and 11,921 registers, 17 fewer than before. ``rtl`` on
the closing run's scan-stitched database (``7_stitch.odb``, linked with its netlist and chains,
scratch configuration) passed 7 of 7 in 500 s, with 36 of 40,518 compare points resting on
20,000 random cycles, so the chains no longer join any register that the RTL lacks.

In the closing run ``closing3`` (``runs/closing_run.rst``), built from the same RTL, sign-off's
``rtl`` check on the final netlist passed 7 of 7 in 4,035 s of the full run.
