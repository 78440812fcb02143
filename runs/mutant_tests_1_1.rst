Bench cases for three surviving mutants of release 1.1
======================================================

Sign-off's mutant check on the release 1.1 RTL and bench passed its bars with three survivors.
Each now has a bench case, written from ``doc/interface.rst`` (Host requests and the host table,
Containment and release, Where requests meet). The RTL is unchanged. The model got one check and
the ``host`` run two groups, so design.json's list of runs is the same.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Effect at the ports
   * - 12
     - ``dpc_pwb_gate.v:184``, ``unblocked == 8'd0`` stuck at 1 in ``pwb_hwalk_ok``
     - The host walk starts as soon as the port is contained. A device completion accepted below
       the mark and still buffered then misses at its lookup, and its request gets a completer
       abort instead of its answer.
   * - 18
     - ``dpc_trk_free_list.v:57``, ``cand_index[1]`` stuck at 1 in ``ENTRY_INDEX > cand_index``
       (``g_rotate.above``)
     - One entry is left out of the upward search, and the free list hands out the wrong entry.
   * - 31
     - ``dpc_trk_host_table.v:92``, ``entry_port[100]`` stuck at 0 in ``unhold_mask``
     - Entry 50, aborted for port 1 or 3, is let go when port 0 or 2 has drained instead of its
       own port.

Why the bench missed them
-------------------------

**12.** The case from ``runs/bench_fixes.rst`` is still in the ``host`` run (buffered completion,
every port), and the mutant still aborts early there. For release 1.1 the model learned to
accept a timeout abort of a request whose answer waits in the buffer: it turns that completion
into an expected drop with an optional error bit 3. It did so for every abort, so the host walk's
early abort was taken as an allowed outcome. The model now fails an abort that is not a timeout
while a last completion of its request, below the mark, is still buffered (``answer_below_mark``),
because the walk must wait for that completion's lookup, which frees the entry.

**18.** The mutant changes one comparator of ``above``. Sign-off's mutated netlist
(``mutants/mutated.v``) shows which one: ``4'h8 > {cand_index[5:2], cand_index[1] | on[18],
cand_index[0]}``, the comparator of entry 8. For every cand_index from 0 to 63 this equals
``8 > cand_index`` (an enumeration of the 64 values finds no difference), so the mutant changes
no output and no test can catch it. Sign-off's proof did not finish within its time on this
design, which leaves it a survivor. The same fault on an entry numbered 3 mod 4 does change the
order. It shows only when entry *N* - 2 is handed out while *N* - 1 is in use and *N* is free,
and no run made that pattern. (On entries numbered 1 or 2 mod 4 the serial streams of the
``surplus`` run already catch it.) The new case covers that pattern, and the model's order check
(``check_host_order``) finds the wrong entry there too.

**31.** The held-entry case of release 1.1 (``buffered_answer``) holds an entry of port 0, whose
port bit 0 is 0 anyway. We also found that ``e_hreq_ready`` does not show the mutant: it follows
the host-use count, which counts held entries per port, so a full table keeps it low. Only the
free list sees the early release, when it comes round to entry 50 while other entries are free.
Our first version of the case, with the table full and only ``e_hreq_ready`` checked, passed on
the mutant copy.

New cases
---------

Both new groups run in ``+test=host`` after the abort fields and add about 2,050 cycles
(90,865 to 92,917).

**Buffered completion (12).** The existing group, now checked by the model as above.

**Entry order (18).** A single request leaves the table empty, with entry *e0* numbered 0 or 1
mod 4. A burst of 63 must take the 63 entries above *e0* in order. The devices answer all of them
except those numbered 2 mod 4 (16 kept), and a second burst of 48 must take *e0* and then every
entry not numbered 2 mod 4, going upward. So every entry numbered 3 mod 4 is handed out right
after the entry two below it, with the one between still in use. ``HOST_TIMEOUT`` is 0x3F during
the group so that the kept entries can't time out.

**Held on port 1 (31).** With ``HOST_TIMEOUT`` 0, serial requests step the table round until
request A of port 1 takes entry 50. With ``e_req_ready`` low, 24 posted writes of port 3 and
then A's answer enter the buffer. Port 0 then takes the other 63 entries, more than one timer
step after A, so A times out alone. For 100 cycles after A's abort ``e_hreq_ready`` must stay
low. One step later port 0's entries time out, and a request of port 2 waiting on ``e_hreq`` must
take one of them, never entry 50, while A's answer is still buffered. After ``e_req`` moves,
A's answer misses and error bit 3 of port 1 is set, and the new request gets its own answer.

Runs on the mutant copies
-------------------------

The mutants were applied by hand to copies of ``rtl/`` under ``build/fast/`` and built with the
bench in Verilator 5.046 (``--binary --timing -O3``, C++ at ``-O1``, ``--threads 1``, four
compile jobs). Each build keeps only the named tests in ``run_test``, because the whole bench
compiles as one very large function (about an hour). Sign-off's mutated netlist puts mutant 12
on port 1 and mutant 31 on entry 50's port bit 0, as the copies do. Mutant 18 sits on the
comparator of entry 8, where it has no effect, so the copies put the same fault on the
comparators of entries 3 and 63 instead.

.. code-block:: text

   m12 (all ports)  BENCH FAIL [cycle 51289] e_scpl: abort for host tag 062 on port 0 while its
                    last completion, below the mark, was still buffered
                    (and the same on ports 1, 2 and 3)
   m12 (port 1)     BENCH FAIL [cycle 51784] e_scpl: abort for host tag 064 on port 1 while its
                    last completion, below the mark, was still buffered
   m18 (entry 3)    BENCH FAIL [cycle 82550] w_out: host entry 4 handed out after entry 1,
                    expected one of entries 2 to 3
                    BENCH FAIL [cycle 82568] entry order: request 32 of the second burst took
                    entry 4 after entry 1, expected 3
   m18 (entry 63)   BENCH FAIL [cycle 82547] w_out: host entry 0 handed out after entry 61,
                    expected one of entries 62 to 63
                    BENCH FAIL [cycle 82568] entry order: request 29 of the second burst took
                    entry 0 after entry 61, expected 63
   m31              BENCH FAIL [cycle 84025] held on port 1: entry 50 handed out again while A's
                    answer was still buffered
                    NOTE held on port 1: A sent on w_out at cycle 83086 and aborted at 83764, the
                    next request taken at 84023 into entry 50

On the real RTL the ``host`` run passes, and the request after the hold takes entry 0:

.. code-block:: text

   NOTE entry order: 16 requests kept, the second burst of 48 from entry 24
   CHECK entry order      ok (0 failures so far)
   NOTE held on port 1: A sent on w_out at cycle 83086 and aborted at 83764, the next request
        taken at 84023 into entry 0
   CHECK held on port 1     ok (0 failures so far)
   SUMMARY test host cycles 92917: ... 2009 checks
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - RTL
     - ``host`` run before
     - ``host`` run after
   * - real
     - PASS, 90,865 cycles
     - PASS, 92,917 cycles
   * - mutant 12 (all ports)
     - PASS
     - FAIL, buffered completion
   * - mutant 18 (entry 8, as drawn)
     - survived sign-off
     - not run, no output differs
   * - mutant 18 on entry 3
     - PASS (``surplus`` PASS too)
     - FAIL, entry order
   * - mutant 18 on entry 63
     - not run
     - FAIL, entry order
   * - mutant 31
     - PASS (``surplus`` PASS too)
     - FAIL, held on port 1

The other eleven runs pass on the real RTL with the changed model in the same kind of build
(``random`` 64,171 cycles, ``surplus`` 34,666, ``core_reset`` 232,416).

Sign-off
--------

``signoff run signoff/waterbuck_dpc_eco1.toml --only lock,design,bench,coverage,mutants --out
build/signoff/function``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s

Not checked
-----------

- Mutant 18 as drawn is equivalent and stays a survivor. No bench case can change that.
- The old bench (``HEAD``'s ``tb/`` and ``model/``) was rerun on the copies of 12 (all ports),
  18 on entry 3 and 31, in the ``host`` run and for 18 and 31 also in ``surplus``. The
  other runs were not rerun on the copies.
- The sign-off run above had reached only lock and design when this record was written. Its bench
  check builds the whole bench, and the mutant check repeats every run for each mutant.
