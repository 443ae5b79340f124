Mutant survivors
================

Sign-off draws 30 mutants over all modules and 20 more in control logic at each level,
from the RTL as Yosys reads it, and the top-level bench must fail on each one. The draw
follows the text of the RTL, so it was the same before and after this work, which
changed only the testbench. This record takes every survivor of the last draws and
names the bench phase that now fails on it, or gives the reason why none does.

The work was done in two rounds, and the second answered five of the seven survivors
that the first had left open (section Second round). In the first round each survivor
was read in the mutated netlist of its draw. A scratch copy of the bench, with a trace
of every output port added, was then built on that netlist, and each of the twelve
runs was compared cycle by cycle with the same run without the mutant.
Survivors whose traces never differ were analysed for equivalence. For the others the
first differing cycle showed what the mutant does, and a check was written from the
Manta-DRE interface for the rule that it breaks. Every new check was seen to fail on
its mutant in the mutated netlist of the draw, five of them also with the mutant
written into a copy of the RTL, and to pass on the unchanged design.

New checks
----------

The checks of the first round are all in the bench run ``races``.

.. list-table::
   :header-rows: 1

   * - Phase
     - Change
     - Rule checked
   * - head set
     - the read of the third of the four head lines returns first, so that the fifth head line takes another fill buffer
     - a head line that cannot be held is read again every ``INTERVAL`` x 16 cycles (Manta-DRE interface, section Rings)
   * - unheld heads
     - ring 59 delivers lines that are held while the re-reads of rings 0 to 58 are counted
     - each ring reads its own head line again until a copy of that line arrives held, whatever other rings deliver
   * - owed cleared (new)
     - ring 38 is disabled while it owes the READ of its refetched head line, then enabled on a head line whose set holds four other head lines
     - the enable asks for the new head line with one READ, and afterwards it is only read again (Manta-DRE specification, section Ring partition)
   * - queue replace (new)
     - behind a stalled line queue wait two old head lines and a line of a disabled ring, then a head line that cannot be held arrives
     - a line that finds the queue full takes the entry of a queued line that is to be dropped, so the head line is asked for once
   * - head refill (new)
     - at the end of the run, four head lines are read into the set of the head set case and released, then four more
     - a line that is no longer a head line is a victim (Manta-DRE specification, section Addresses and cache organization), so the four new head lines are held and a write to each is a doorbell
   * - pending window (new)
     - after a reset of the ``clk`` domain, the snoop of a head line is swept, one cycle a step, across the window FETCH of another ring into the same set
     - a window line is installed without the head flag, so three later head lines of the set all find a victim, are held, and a write to each is a doorbell

The run ``races`` grew from 89 us to 113 us of simulated time, and the twelve runs
together from 191 us to 215 us (13%). The bench's watchdog stops a run at 120 us, so
``races`` now keeps only 7 us of it. In the bench runs of the mutant checks the twelve
runs took 3.8 s and 5.9 s of wall time before and 4.5 s and 6.3 s after, at
``dre_ring`` and ``dre_bank``. Each mutant check took about as long as before (table
below), since most of its time goes to the proofs and to building the mutated netlist,
so CI, which runs the three levels side by side, is longer by well under a minute.

The mutants that the new checks catch are kept in ``tests/cases`` as patches of the RTL
(``mutant_top_94``, ``mutant_top_106``, ``mutant_bank_1``, ``mutant_ring_20``,
``mutant_ring_94``), each with the run that must fail on it, and ``make bench-mutants``
builds the bench on a patched copy of the RTL for each and checks that the run fails.
Mutant 20 of the bank draw, an inverted bit of a Yosys cell with no single line of RTL
behind it, was shown on the mutated netlist of the draw only.

Results of the first round
--------------------------

Each level was run alone with ``signoff run signoff/LEVEL.toml --only mutants -j 3``, on
the same RTL as the runs before (runs M1 to M3 here, with the final bench). The figures
before come from the last runs of the mutant check on the earlier bench.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
     - Check time, before
     - Check time, after
     - Run
   * - ``manta_dre``
     - 27 of 30
     - 27 of 30
     - 16 of 20
     - 18 of 20
     - 888 s
     - 765 s
     - M3
   * - ``dre_bank``
     - 26 of 30
     - 28 of 30
     - 15 of 20
     - 15 of 20
     - 414 s
     - 400 s
     - M2
   * - ``dre_ring``
     - 28 of 30
     - 29 of 30
     - 18 of 20
     - 19 of 20
     - 269 s
     - 268 s
     - M1

.. code-block:: text

   M1  PASS  mutants      2 of 2 items passed, 268 s
   M1        all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   M1        control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   M2  PASS  mutants      2 of 2 items passed, 400 s
   M2        all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   M2        control pass 75 % (at least 70), 15 of 20 caught (1 others proved equivalent, 1 set aside)
   M3  PASS  mutants      2 of 2 items passed, 765 s
   M3        all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   M3        control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The mutants caught in the first round all fail in ``races``:

.. code-block:: text

   manta_dre 94   BENCH FAIL head set: a head line that cannot be held was read again 0 times in 640 cycles, expected 10
   manta_dre 106  BENCH FAIL unheld heads: ring 54 read its head line 168f017a01e again 0 times in 1024 cycles, expected 2
   dre_bank 1     BENCH FAIL pending window: write to head line 168f01d1034, read into a set of one head line and window lines, answered hit 0 pending 1
   dre_bank 20    BENCH FAIL head refill: write to head line 168f0142035, read into a set of released lines, answered hit 0 pending 0
   dre_ring 20    BENCH FAIL owed cleared: 2 READ requests for the head line of a ring enabled again, expected one
   dre_ring 94    BENCH FAIL queue replace: 8 READ requests for a head line that found the line queue full with a line to be dropped, expected one

Second round
------------

The seven survivors that the first round left open (top 91 and 97, bank 94, 98 and
108, ring 27 and 101) were taken up again on the RTL written with each mutant, with a
scratch copy of the bench that also printed the enables and line inputs of the ring
partition and the ring reads, fills, commits and lookups of bank 3. That showed the
cycle in which each mutant acts. Each new check below follows a rule of the
specification that the mutant breaks there, and passes on the unchanged design in all
twelve runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Change
     - Rule checked
   * - every run
     - refetch order (new check)
     - each refetch request is compared with the lines of its bank that a snoop hit earlier and that still wait for their refetch
     - after a refetch in set s the bank takes the first pending set after s (Manta-DRE specification, section Refetch), and a hit sets the pending flag four edges after the snoop's transfer (section Pipelines), so a line hit earlier and nearer in that order goes first
   * - ``snoop_burst``
     - refetch order (new phase)
     - held lines of sets 2, 8 and 12 of bank 3 are snooped on consecutive cycles and one of set 4 one to eight cycles later
     - as above, and the phase fails if no refetch met a line that was pending before it
   * - ``snoop_burst``
     - refetch behind commit (new phase)
     - every fill buffer of bank 3 waits on a held refetch, the refetch of a snooped head line waits for a buffer, one read returns, and a snoop of an unheld line of the bank is sent from three cycles before to two cycles after that data
     - the waiting refetch takes the buffer at the edge after the commit frees it (section Refetch), which a snoop that has passed the tag port before the commit is loaded cannot move, so the refetch leaves as long after the data as without the snoop
   * - ``snoop_burst``
     - snoop behind ring read (new phase)
     - the head move of ring 30 starts a ring read in bank 3 while the head lines of fill buffers 1 and 0 return, swept over seven cycles, then the line of buffer 1 is snooped, and snooped again while its refetch is held
     - a snoop that finds a line installed undoes the install (Manta-DRE interface, section Where requests meet), so the second snoop answers pending and never hit
   * - ``registers``
     - enable over old head (new phase)
     - ring 10 is disabled while the READ of its head line is held, moved and enabled again, and the old head line is returned at each of ten cycles around the restart
     - lines of a disabled ring are dropped and the head restarts at line 0 (Manta-DRE interface, section Where requests meet), so the new session delivers no descriptor of the old one

Five of the seven are now caught. Bank 94 and 98 fail the refetch order check already
in ``backpressure`` and ``workload``. The first round had taken the order within a few
cycles to be invisible at the ports, since a response leaves three or more cycles
after the bank sets the flag, but the snoop's transfer edge fixes that flag's edge.
Ring 27 and 101 remain, for the reasons given below.

Each level was run alone with ``signoff run signoff/LEVEL.toml --only mutants -j 3``
(runs M4 to M6, on the same RTL and draw as M1 to M3).

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, M1 to M3
     - All modules, now
     - Control logic, M1 to M3
     - Control logic, now
     - Check time, now
     - Run
   * - ``manta_dre``
     - 27 of 30
     - 27 of 30
     - 18 of 20
     - 20 of 20
     - 510 s
     - M6
   * - ``dre_bank``
     - 28 of 30
     - 28 of 30
     - 15 of 20
     - 18 of 20
     - 228 s
     - M4
   * - ``dre_ring``
     - 29 of 30
     - 29 of 30
     - 19 of 20
     - 19 of 20
     - 153 s
     - M5

.. code-block:: text

   M4  PASS  mutants      2 of 2 items passed, 228 s
   M4        all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   M4        control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   M5  PASS  mutants      2 of 2 items passed, 153 s
   M5        all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   M5        control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   M6  PASS  mutants      2 of 2 items passed, 510 s
   M6        all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   M6        control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The check times are shorter than in M1 to M3 on the same draw, which was not looked
into. The mutants caught now fail with these lines:

.. code-block:: text

   manta_dre 91   BENCH FAIL refetch behind commit: with a snoop 1 cycles after the data that frees a buffer, the refetch left 16 cycles after the data, against 14 without it (test snoop_burst)
   manta_dre 97   BENCH FAIL ring 10 delivered a descriptor that was never written (payload index 4, 0 delivered) (test registers)
   dre_bank 94    BENCH FAIL refetch of line 168f0000041 (set 16) left ahead of line 168f0000101 (set 2), pending since earlier, after a refetch in set 17 of bank 1 (test backpressure)
   dre_bank 98    BENCH FAIL refetch of line 168f0000080 (set 1) left ahead of line 168f0000040 (set 16), pending since earlier, after a refetch in set 2 of bank 0 (test workload)
   dre_bank 108   BENCH FAIL snoop hit on line 168f00e400b, which the engine cannot hold (2 hits, 1 fills) (test snoop_burst)

The new phases add 10 us to ``registers`` (17 us to 27 us) and 15 us to ``snoop_burst``
(11 us to 26 us), so the twelve runs take 240 us in place of 215 us. In the bench runs
of M4, M5 and M6 they took 5.8 s, 2.6 s and 4.4 s of wall time. ``races`` is unchanged
at 113 us, against its watchdog of 120 us.

The five mutants are kept in ``tests/cases`` as patches of the RTL (``mutant_top_91``,
``mutant_top_97``, ``mutant_bank_94``, ``mutant_bank_98``, ``mutant_bank_108``), each with
the run that must fail on it. Top 91 lives in ``u_bank3`` only, so its patch gives
``dre_bank`` and ``dre_bank_tag_pipe`` a ``MUTATE`` parameter that only ``u_bank3`` sets,
as the patch of top 94 does.

Survivors at the top level
--------------------------

In the tables below, Before is the outcome with the bench before the first round and
After the outcome with the final bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Before
     - After
     - Phase or reason
   * - 7
     - ``dre_secded_decode.sv:56``, ``u_bank3``, code 2
     - ``~single_error`` inverted in ``uncorrectable``
     - survived
     - survived
     - equivalent (E1)
   * - 8
     - ``dre_bank_fill_buffers.sv:178``, ``u_bank3``
     - ``request_sent`` set in every busy cycle
     - survived
     - survived
     - equivalent (E2)
   * - 30
     - ``dre_sync.sv:14``, ``u_reset.u_clk_reset_echo_to_clk``
     - ``sync_out`` stuck at 1
     - survived
     - survived
     - equivalent under the reset rules (E3)
   * - 91
     - ``dre_bank_tag_pipe.sv:200``, ``u_bank3``
     - ``lookup_op == OP_COMMIT`` inverted in ``commit_frees``
     - survived
     - caught
     - refetch behind commit
   * - 94
     - ``dre_bank_fill_buffers.sv:156``, ``u_bank1``
     - ``buffer_has_way`` of buffer 2 loaded only in reset
     - survived
     - caught
     - head set
   * - 97
     - ``dre_ring_config.sv:128``
     - ``enable_now`` stuck at 0 in ``ring_clear``
     - survived
     - caught
     - enable over old head
   * - 106
     - ``dre_ring_marks.sv:88``, ring 54
     - ``seen && last_hit`` stuck at 1 for ``reread_mark``
     - survived
     - caught
     - unheld heads

Survivors at ``dre_bank``
-------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Before
     - After
     - Phase or reason
   * - 1
     - ``dre_bank_tag_pipe.sv:439``
     - match of the refetch item stuck at 1 for ``allocate_head``
     - survived
     - caught
     - pending window
   * - 10
     - ``dre_secded_decode.sv:50``, code 2
     - bit 0 of the constant ``8'h40`` inverted in the check-bit compare
     - survived
     - survived
     - equivalent (E1)
   * - 20
     - ``dre_bank_line_state.sv``, ``head_rise``
     - bit 55 (set 13, way 3) of an AND inverted
     - survived
     - caught
     - head refill
   * - 22
     - ``dre_bank_tag_pipe.sv:374``
     - match of the snoop item inverted for ``head_off``
     - survived
     - survived
     - not equivalent, no test in this draw (E4)
   * - 93
     - ``dre_bank_tag_pipe.sv:497``
     - ``!(|hit_valid)`` stuck at 1 in ``response_pending``
     - survived
     - survived
     - equivalent (E5)
   * - 94
     - ``dre_bank_tag_pipe.sv:193``
     - ``lookup_valid`` stuck at 0 in ``refetch_busy``
     - survived
     - caught
     - refetch order
   * - 96
     - ``dre_bank_data_array.sv:216``
     - ``check_enable`` stuck at 1 in the install and idle branches
     - survived
     - survived
     - equivalent (E6)
   * - 98
     - ``dre_bank_tag_pipe.sv:193``
     - ``lookup_op == OP_REFETCH`` inverted in ``refetch_busy``
     - survived
     - caught
     - refetch order
   * - 108
     - ``dre_bank_fill_buffers.sv:154``
     - ``committed[1]`` stuck at 0
     - survived
     - caught
     - snoop behind ring read

Survivors at ``dre_ring``
-------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Before
     - After
     - Phase or reason
   * - 20
     - ``dre_ring_marks.sv:74``, ring 38
     - reset and ring clear of ``read_owed`` stuck at 0
     - survived
     - caught
     - owed cleared
   * - 27
     - ``dre_ring_marks.sv:70``, ring 27
     - ``tail_missing`` term stuck at 1 in ``dropped``
     - survived
     - survived
     - timing only (T3)
   * - 94
     - ``dre_ring_line_queue.sv:173``
     - ``!replace_found`` stuck at 1 in ``full``
     - survived
     - caught
     - queue replace
   * - 101
     - ``dre_ring_line_queue.sv:215``
     - ``!head_known[k]`` stuck at 1 in ``head_load``
     - survived
     - survived
     - timing only (T4)

Equivalent survivors
--------------------

No trace of these differs from the design in any run.

E1 (top 7, bank 10). The decoder of code 2 checks data bits [191:128] of each half line
against their check bits. Every install writes the check bits computed from the data it
writes, and only installed ways are read, so the syndrome can be nonzero only for a
stored bit that was changed. The only change the ports can make is ``ECC_INJECT``, which
flips data bits 0 and 1, in code 0. The syndrome of code 2 is therefore always zero. Then
``uncorrectable`` is 0 with ``single_error`` either way, and the check-bit compare
against ``8'h41`` in place of ``8'h40`` is false like the one it replaces.

E2 (top 8). A fill buffer's read request is sent in the cycle after the buffer is
allocated. The bank holds four read-request credits for its four fill buffers, the top
returns a credit when it sends the request on ``lnk_rd_req``, and the data that frees a
buffer comes only after that, so a newly allocated buffer always finds a credit.
Allocations come from the lookup stage, one per cycle, so two buffers never wait for
the request port together. The flag is therefore 1 from the second busy cycle on, with
or without the mutant.

E3 (top 30). The echo reaches the ``clk`` side at most 36 ns after ``rst_n`` falls (two
``clk`` edges to the synchronized reset, one to the level, two ``apb_pclk`` edges across,
one for the echo and two ``clk`` edges back), and it stays 1 while the level is 1. The
level is cleared only at the first edge after the synchronized reset ends, and the
Manta-DRE interface (section Resets) requires ``rst_n`` to stay low for at least 40 ns,
so the echo is already 1 there. Only a shorter ``rst_n`` pulse, whose outcome is not
specified, tells the two apart, so no test applies one.

E4 (bank 22). In the multiplexer of ``head_off`` the snoop item is the last choice, so
inverting its match changes ``head_off`` only for a snoop (from ``corrupt`` to 0) and
for a refetch (from 0 to ``corrupt``). ``corrupt`` is a valid way whose tag entry fails
its parity. A snoop reads all four ways, each written at install with the parity of its
tag, so for a snoop ``corrupt`` is 0. A refetch reads its own way alone, and the other
ways still show the words of the last lookup, which after a lookup of a set never
written can fail their parity. The mutant is therefore not equivalent. It had no test
in this draw, and the ``unwritten ways`` phase of the third round catches the same
mutant (bank 28 of the mended RTL's draw).

E5 (bank 93). The two differ only when a snoop finds a valid tag and a fill buffer
that still answers lookups for the same line. A buffer stops answering at the edge of
its commit, the edge that sets ``valid``. A ring request allocates a buffer only after
it missed the tags and the buffers, and a refetch only for a pending way, whose
``valid`` is 0. No line is valid while a buffer answers for it, so both give hit
without pending.

E6 (bank 96). The mutant enables the check-bit macro in idle cycles with the write
enable, address and data of the last command. After an install that rewrites the row
just written with the check bits it already holds, and after a ring read it reads the
same row again, into registers that take the same value. A row changes only in the
third cycle of an install, which also sets the address, so no row takes another value.
At power-up the first command comes before any row is read.

Survivors caught in the second round
------------------------------------

Top 91. With ``lookup_op == OP_COMMIT`` inverted, ``commit_frees`` is true for any
other operation in the lookup stage, so a snoop there loads a refetch that waits for
a buffer, and the refetch finds none. Its retry keeps it busy in the cycle in which
the commit that frees a buffer is in the slot, and once the commit is in the lookup
stage the inverted term no longer holds. The refetch then waits for the buffer to be
free and allocates it late. In ``refetch behind commit`` a snoop one cycle after the
data made the refetch leave 16 cycles after the data instead of 14.

Top 97. An enable clears the marks of its ring and marks as stale the queued lines of
the ring and a line of it entering the queue at that edge. The first round saw only the
marks. A line entering at that edge takes its head copy from the context read of the
same edge, which returns the head word from before the restart. Without the stale mark, a
copy of the old session's head line that reaches the ring partition in that cycle is
extracted against the old head, and its descriptors leave on the new session. The
phase returns the held head line in each of ten cycles around the restart.

Bank 94 and 98. Both let a second refetch be loaded while the first is in the lookup
stage, from the candidate chosen before the round-robin pointer moved. When a line of
a lower set became pending in those cycles it is refetched ahead of an older pending
line that the pointer reaches first. The refetch order check sees this in the existing
runs, since it dates each hit from its snoop.

Bank 108. Fill buffer 1 never records its commit, so it commits again at every turn
until its line has left. That needs buffer 1 to install before its line is sent. A
ring read of the bank holds the line output register and buffer 0, whose line goes
first, also waits for it. A snoop between the first and the last commit clears
``valid``, the next commit sets it again, and a later snoop hits a line whose refetch
is still outstanding.

Survivors that differ only in timing
------------------------------------

Ring 27 (T3). Ring 27 sends the READ that it owes at once. The request meets the
queued copy of the head line and is owed again, so the READ leaves when the copy
leaves, three cycles later than in the design. In a trial bench that ran the case of
the owed READ on ring 27 it left at cycle 81819 instead of 81816, and ``single_ring``
on ring 27 still sustained one descriptor per cycle. The specification states only
that the owed READ is marked and sent once the copy leaves the queue without moving
the head (Manta-DRE specification, section Fetch engine). It bounds neither that delay
nor the latency of a line that has another line ahead of it in the queue, and the READ
of a held line is answered from the cache, so the ports see nothing but a later
descriptor that no bound covers.

Ring 101 (T4). A line that enters the line queue at the edge of an update of its ring,
behind a line of another ring, takes its head from the context read, which is one
update old. At the front it is then not the head, is dropped and read again from the
cache (in ``many_rings`` four descriptors of ring 18 leave later, and the output is
idle in cycle 8085). No descriptor is lost, repeated or reordered. The 11-cycle bound
applies only with nothing ahead of the line in the line or staging queue, and the
throughput bound is measured on the workload runs, which never bring two lines of one
ring around a line of another within one extraction. A burst built for it did not give its
16 descriptors in 16 cycles on the design itself (it took 25). A scratch run with
two, three and four rings on consecutive pages sharing the full rate after a priming
lap gave 1.0 descriptor per cycle with two rings, with and without the mutant, and
0.55 to 0.74 on the design itself with three and four rings (0.71 against 0.74 with
the mutant in one case). That shortfall of the design was not looked into further.
So no rule of the specification tells the mutant apart.

No ``[mutants] keep`` entry is proposed for the equivalent survivors, because such an
entry exempts a whole module, and ``dre_secded_decode``, ``dre_bank_fill_buffers``,
``dre_sync``, ``dre_bank_tag_pipe`` and ``dre_bank_data_array`` all carry mutants that
the bench catches.

What was not done
-----------------

Besides the seven equivalent survivors, two are not answered: ring 27 and 101. Each
only delays a descriptor in a case that no bound of the specification covers (section
Survivors that differ only in timing), so no check at the ports can tell it apart
without inventing a bound.

Two attempts of the first round were dropped. For bank 1, a first phase held every
fill buffer of bank 0 and freed them so that a window FETCH into the set of a pending
head line would take a buffer. The waiting request retried in the cycle in which each
buffer came free, failed, and left the buffer to the refetch, so it never took one
while the line was pending. The phase kept instead times the snoop against the FETCH
with every buffer free. For ring 101, a burst with two lines of one ring behind lines
of two other rings did not give its 16 descriptors in 16 cycles on the design itself
(it took 25), so no such rule holds for it.

Two first versions of the second round missed their mutants. ``refetch behind commit``
first held head lines in the fill buffers. Their forward flag was still set, and the
lookup stage still named one of those buffers from the last commit, so top 91 did not
load its false retry and the refetch left on time. The holders are now lines whose
rings were disabled. ``snoop behind ring read`` first swept the fills over 0 to 14 cycles
after the head line of ring 30, while the ring read starts 20 cycles after it, so
buffer 1 always found the line output register free.

Only the mutant check was run at each level (M4 to M6). It runs every bench run
without a mutant first, and all twelve passed at each level. The bench, coverage, lock
and design groups were not run on their own, and coverage was not measured again.
``make bench-lint`` passed. ``make bench`` passed its twelve runs on the unchanged
design in 15.9 s of run time, built with three threads, ``--output-groups 12`` and the
C++ compile at ``-O0`` (``OPT_FAST``, ``OPT_SLOW``, ``OPT_GLOBAL``). A first build at
``-O1`` with four output groups was stopped after several minutes on one file.
``make bench-mutants``, with the same build settings, built the bench on a patched copy
of the RTL for each of the ten cases in ``tests/cases``, and each named run failed. Four
comment lines were added to the bench after M4 to M6 and the ``bench-mutants`` run, and
``make bench`` was run again on the final file (15.6 s). The scratch copies of the bench and the RTL
used to find the cycles are not kept. ``make ci`` was not run.

Draws of the mended RTL (runs M7 to M9)
---------------------------------------

The RTL of commits ``02320a3`` and ``b724ea0`` gives new draws. Each was judged by
``signoff run --only lock,design,bench,coverage,mutants`` with the bench of commit
``a9153a5`` (top) and ``10486a2`` (bank and ring).

.. list-table::
   :header-rows: 1

   * - Run
     - Draw
     - All
     - Control
     - Survivors
   * - M7
     - ``dre_bank``
     - 26 of 30
     - 15 of 20
     - all: 10, 22, 23, 28; control: 92, 94, 96, 98, 99
   * - M8
     - ``dre_ring``
     - 29 of 30
     - 19 of 20
     - 27, 101 (as before)
   * - M9
     - ``manta_dre``
     - 26 of 30
     - 17 of 20
     - all: 7, 8, 18, 31; control: 98, 100, 104

The first judging of the top's draw caught 25 of 30, under the bar of 85%. Its survivor
20 inverted bit 1 of the lowest pending way of set 5 of ``u_bank2``, so a lone pending
line in way 2 or 3 of that set held the refetch pointer on itself and was never read
again. The bench's refetch checks used one set a bank. ``snoop_burst`` now ends with a
phase that gives every way of every set of every bank the only pending line of its bank
once, and it fails on the mutant (``tests/cases/mutant_top_20.patch``).

The other survivors were taken up in a third round (section Third round).

Third round
-----------

The survivors of runs M7 to M9 were taken up on the same RTL. Each was first read in the
mutated netlist of its draw, which names the cell that it changes: bank 23 and 98 act on
fill buffer 1 alone, bank 92 on buffer 2, top 8 on buffer 2 of ``u_bank3`` and top 100
on buffer 2 of ``u_bank1``. Each mutant was then written into a scratch copy of the RTL,
selected at run time, and the bench's runs were repeated with it. Five phases are new
and one is extended, each following a rule of the specification that a mutant breaks,
and all twelve runs pass on the unchanged design.

.. list-table::
   :header-rows: 1

   * - Run
     - Phase
     - Change
     - Rule checked
   * - ``out_of_order``
     - restart stale (extended)
     - the refetch held across the restart also sits in fill buffer 1 of bank 0, 2 of bank 2 and 3 of bank 3, behind READs that the link keeps
     - a ring enabled again restarts at line 0 (Manta-DRE interface, section Where requests meet), so the old copy delivers nothing
   * - ``single_ring``
     - window victims (new)
     - in each bank, window FETCHes held by the link take buffers 0 to 3 and fill a set, then four head lines of other rings are read into the set
     - a window line is installed without the head flag and is a victim (Manta-DRE specification, section Addresses and cache organization), so the four head lines are held and a write to each answers ``hit``
   * - ``many_rings``
     - buffer turns (new)
     - every buffer of each bank held, two refetches and three ring requests of the bank waiting, the buffers of each bank freed one at a time, about 280 cycles apart, while unheld lines of the bank are snooped at every other edge
     - after 63 cycles, with no refetch loaded behind a commit and no turn left from an earlier wait, the waiting request takes the next buffer, and from then on the two take buffers in turn (Manta-DRE specification, section Fetch requests)
   * - ``line_burst``
     - unheld reread (new)
     - in each bank the head line of a ring falls in a set of four head lines, and the producer writes it while its READ is held; rounds put that buffer at positions 0 to 3, and a refetch in the bank is swept from 7 cycles to 1 cycle before the old data returns
     - a snooped buffer without a reserved way reads its line again itself (section Flow of a line), the descriptors are delivered, and the refetch beside it leaves
   * - ``registers``
     - unwritten ways (new)
     - from the run's random power-up contents, the refetch of a head line of a full set follows a snoop of a set that was never written
     - a word that was never written is never used (section Tag port), so the set keeps four head lines and a write to each answers ``hit``

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Place
     - Change
     - Outcome
     - Phase or reason
   * - ``dre_bank``
     - 10
     - ``dre_secded_decode.sv:50``, code 2
     - bit 0 of the constant inverted in the check-bit compare
     - survived
     - equivalent (E1)
   * - ``dre_bank``
     - 22
     - ``dre_bank_refetch_select.sv:45``, set 21
     - bit 0 of the way choice stuck at 1 after way 1
     - caught
     - refetch each way (``snoop_burst``, since ``a9153a5``)
   * - ``dre_bank``
     - 23
     - ``dre_bank_fill_buffers.sv:106``, buffer 1
     - the fill of a snooped buffer goes to the line output register
     - caught
     - restart stale
   * - ``dre_bank``
     - 28
     - ``dre_bank_tag_pipe.sv:472``
     - match of the snoop item inverted for ``head_off``
     - caught
     - unwritten ways
   * - ``dre_bank``
     - 92
     - ``dre_bank_fill_buffers.sv:171``, buffer 2
     - head request stuck at 1 outside reset
     - caught
     - window victims
   * - ``dre_bank``
     - 94
     - ``dre_bank_tag_pipe.sv:614``
     - ``!(|hit_valid)`` stuck at 1 in ``response_pending``
     - survived
     - equivalent (E5)
   * - ``dre_bank``
     - 96
     - ``dre_bank_tag_pipe.sv:246``
     - ``refetch_turn`` stuck at 0
     - caught
     - buffer turns
   * - ``dre_bank``
     - 98
     - ``dre_bank_fill_buffers.sv:152``, buffer 1
     - ``!snooped_next`` stuck at 1 in ``forward_next``
     - caught
     - restart stale
   * - ``dre_bank``
     - 99
     - ``dre_bank_data_array.sv:216``
     - ``check_enable`` stuck at 1 after the install's first edge and when idle
     - survived
     - equivalent (E6)
   * - ``dre_ring``
     - 27, 101
     - as in the earlier draws
     -
     - survived
     - timing only (T3, T4)
   * - ``manta_dre``
     - 7
     - ``dre_secded_decode.sv:56``, ``u_bank3``, code 2
     - ``~single_error`` inverted in ``uncorrectable``
     - survived
     - equivalent (E1)
   * - ``manta_dre``
     - 8
     - ``dre_bank_fill_buffers.sv:203``, ``u_bank3``, buffer 2
     - ``request_sent`` set at every busy edge
     - caught
     - unheld reread
   * - ``manta_dre``
     - 18
     - ``dre_top_generation.sv:75``
     - ``tag_current`` kept when data for its tag returns
     - survived
     - needs data for a tag with no read (E7)
   * - ``manta_dre``
     - 31
     - ``dre_sync.sv:14``, ``u_reset.u_clk_reset_echo_to_clk``
     - ``sync_out`` stuck at 1
     - survived
     - equivalent under the reset rules (E3)
   * - ``manta_dre``
     - 98
     - ``dre_bank_tag_pipe.sv:512``, ``u_bank2``
     - ``read_busy`` stuck at 0 for ``applied``
     - survived
     - unreachable (E8)
   * - ``manta_dre``
     - 100
     - ``dre_bank_fill_buffers.sv:157``, ``u_bank1``, buffer 2
     - ``!buffer_has_way`` stuck at 0 in ``read_again``
     - caught
     - unheld reread
   * - ``manta_dre``
     - 104
     - ``dre_bank_tag_pipe.sv:285``, ``u_bank0``
     - ``allocate`` inverted where a refetch clears ``refetch_turn``
     - caught
     - buffer turns

Bank 22 was judged with the bench of ``10486a2``. The phase that gives every way of every
set the only pending line of its bank, added for top 20, also fails on it, since a lone
pending line in way 2 of set 21 yields way 3 and is passed over at every turn.

Bank 23 and 98 forward the old copy of a snooped fill buffer 1, by the fill path and by
the buffered path after the enable's READ. The restart check held its refetch in buffer
0 only, and now holds it in every position.

Bank 28 is the earlier draw's bank 22 (E4). A refetch reads its own way alone, and the
other three macros still show the words of the last lookup. After a lookup of a set
that was never written those words are the power-up contents, whose parity fails in
seven cases of eight and always from all ones, so the mutant clears the head flag of the
head lines of the refetch's set. The runs
start from zero macros, whose parity passes, except ``registers``, which starts from
random contents and now holds the phase. ``make bench-mutants`` gives that run its random
start as ``make bench`` does.

Bank 92 makes a window line installed through buffer 2 a head line, so it is never a
victim. Bank 96 and top 104 break the turns. A first version of buffer turns freed the
buffers with no other traffic and missed top 104: ``lookup_op`` keeps its value when the
lookup stage is empty, so with the mutant the turn is cleared at the edge after the
refetch's allocation instead of at it, and only an operation that follows the refetch
into the lookup stage keeps the turn with refetches. Snoops of unheld lines at every
other edge make every slot operation be followed by one.

Top 100 leaves a snooped buffer 2 of ``u_bank1`` without a way waiting forever, and the
REREADs of its ring find it and change nothing. Top 8 loses the read request of buffer 2
of ``u_bank3`` when another buffer's request is ready at the same edge, and the lower
buffer goes first. A snooped buffer without a way reads again at the edge after its
fill, so a refetch allocated at that edge makes two requests ready together. The sweep
meets it at 4 cycles before the data on the present design, and covers three cycles
either side.

E7 (top 18). The bit of a tag in ``tag_current`` is cleared when data for the tag
returns, and set when a request with the tag is sent. The link returns exactly one
transfer for each request, and no request is sent with the tag of a read that is still
outstanding, from before a reset included (Manta-DRE interface, sections Read request and
Resets). Between two transfers with one tag in the current generation a request with
that tag is therefore sent, which sets the bit anyway, and a read from eight resets
earlier returns while the bit is still 0. Only a transfer for a tag with no read
outstanding, which the link never sends, tells the two apart.

E8 (top 98). A READ or REREAD is loaded into the slot only while no ring read is
registered, and only the lookup of a ring request registers one. Ring requests are in
the slot and the lookup stage one at a time, so ``read_busy`` is 0 whenever a READ is
looked up, and the arm that the mutant changes is never taken (the coverage check lists
it as not covered).

Bank 94, bank 99 and top 31 are the earlier draws' bank 93, bank 96 and top 30 at new
line numbers, and E5, E6 and E3 hold for them unchanged.

Results of the third round
--------------------------

Each level was run alone with ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants -j 3`` on the RTL of runs M7 to M9 (runs M10 to M12).

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, M7 to M9
     - All modules, now
     - Control logic, M7 to M9
     - Control logic, now
     - Survivors now
     - Run
   * - ``dre_bank``
     - 26 of 30
     - 29 of 30
     - 15 of 20
     - 18 of 20
     - all: 10; control: 94, 99
     - M10
   * - ``manta_dre``
     - 26 of 30
     - 27 of 30
     - 17 of 20
     - 19 of 20
     - all: 7, 18, 31; control: 98
     - M11
   * - ``dre_ring``
     - 29 of 30
     - 29 of 30
     - 19 of 20
     - 19 of 20
     - all: 27; control: 101
     - M12

.. code-block:: text

   M10  PASS  mutants      2 of 2 items passed, 1479 s
   M10        all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   M10        control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   M11  PASS  mutants      2 of 2 items passed, 1672 s
   M11        all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   M11        control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   M12  PASS  mutants      2 of 2 items passed, 1486 s
   M12        all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   M12        control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

In M10 bank 22 failed in ``snoop_burst``, 23 and 98 in ``out_of_order``, 28 in
``registers``, 92 in ``single_ring`` and 96 in ``many_rings``, and in M11 top 8 and 100
failed in ``line_burst`` and 104 in ``many_rings``. Bank coverage rose from 97.5 % to
98.594 % of lines and from 96.596 % to 97.447 % of branches, and the top's from 98.451 %
to 98.903 % and from 97.788 % to 98.104 %, since the second read of a snooped buffer
without a way is now reached. The branches still not covered are a READ that reaches a
snooped buffer at the edge of its second read, the REREAD of a line held for another
ring, the ring read refused for ``read_busy`` (E8), a refetch of a way that is not
pending, a refetch whose entry fails parity, and the commit of a snooped buffer that
still has a copy to forward, which the snoop's clearing of the forward flag rules out.

The nine mutants that the round catches are kept in ``tests/cases`` (``mutant_bank_22``,
``mutant_bank_23``, ``mutant_bank_28``, ``mutant_bank_92``, ``mutant_bank_96``,
``mutant_bank_98_mended``, ``mutant_top_8``, ``mutant_top_100``, ``mutant_top_104``).
Bank 98 of this draw is named ``mutant_bank_98_mended``, since ``mutant_bank_98`` is
mutant 98 of the earlier draw. ``make bench-mutants``, run as two invocations side by
side with ``BENCH_MUTANTS`` naming the new cases and the earlier ones, built the bench on
a patched copy of the RTL for each of the 20 cases, and each named run failed. The first
case of each invocation was built before the last edit of the bench, which changed only
comments and removed an unused variable.

.. code-block:: text

   mutant_bank_1    caught  BENCH FAIL pending window: write to head line 168f01d1034, read into a set of one head line and window lines, answered hit 0 pending 1 (test races, cycle 101093)
   mutant_bank_22   caught  BENCH FAIL refetch each way, refetch of a lone pending line: no read request for line 168f0252054 with reason 0 within 300 cycles (test snoop_burst, cycle 64258)
   mutant_bank_23   caught  BENCH FAIL ring 5 delivered a descriptor that was never written (payload index 0, 0 delivered) (test out_of_order, cycle 12651)
   mutant_bank_28   caught  BENCH FAIL unwritten ways: write to head line 168f03c1060 of a full set answered hit 0 pending 0 after a refetch beside a set that was never written (test registers, cycle 10737)
   mutant_bank_92   caught  BENCH FAIL window victims: write to head line 168f0307010, read into a set of window lines of bank 0, answered hit 0 pending 0 (test single_ring, cycle 5856)
   mutant_bank_94   caught  BENCH FAIL refetch of line 168f0000344 (set 23) left ahead of line 168f0000044 (set 17), pending since earlier, after a refetch in set 1 of bank 0 (test snoop_burst, cycle 6284)
   mutant_bank_96   caught  BENCH FAIL buffer turns: fill buffer 1 freed in bank 0 went to 0 refetches and 1 requests of ring 7, which waits, expected a refetch (test many_rings, cycle 15120)
   mutant_bank_98   caught  BENCH FAIL refetch of line 168f00003c0 (set 23) left ahead of line 168f0000040 (set 16), pending since earlier, after a refetch in set 0 of bank 0 (test snoop_burst, cycle 7458)
   mutant_bank_98_mended caught  BENCH FAIL ring 5 delivered a descriptor that was never written (payload index 0, 0 delivered) (test out_of_order, cycle 12706)
   mutant_bank_108  caught  BENCH FAIL snoop hit on line 168f00e400b, which the engine cannot hold (2 hits, 1 fills) (test snoop_burst, cycle 20404)
   mutant_ring_20   caught  BENCH FAIL owed cleared: 2 READ requests for the head line of a ring enabled again, expected one (test races, cycle 69597)
   mutant_ring_94   caught  BENCH FAIL queue replace: 8 READ requests for a head line that found the line queue full with a line to be dropped, expected one (test races, cycle 74022)
   mutant_top_8     caught  BENCH FAIL unheld reread, refetch beside the second read: no read request for line 168f035c027 with reason 0 within 300 cycles (test line_burst, cycle 14475)
   mutant_top_20    caught  BENCH FAIL not drained after 3000 cycles: 64 undelivered, 0 snoops unanswered, 0 reads open (test snoop_burst, cycle 6885)
   mutant_top_91    caught  BENCH FAIL refetch behind commit: with a snoop 1 cycles after the data that frees a buffer, the refetch left 16 cycles after the data, against 14 without it (test snoop_burst, cycle 14343)
   mutant_top_94    caught  BENCH FAIL head set: a head line that cannot be held was read again 0 times in 640 cycles, expected 10 (test races, cycle 2007)
   mutant_top_97    caught  BENCH FAIL ring 10 delivered a descriptor that was never written (payload index 4, 0 delivered) (test registers, cycle 25837)
   mutant_top_100   caught  BENCH FAIL unheld reread, second read of the snooped buffer: no read request for line 168f0349025 with reason 0 within 200 cycles (test line_burst, cycle 17342)
   mutant_top_104   caught  BENCH FAIL buffer turns: fill buffer 2 freed in bank 0 went to 1 refetches and 0 requests of ring 7, which waits, expected the waiting request (test many_rings, cycle 15400)
   mutant_top_106   caught  BENCH FAIL unheld heads: ring 54 read its head line 168f017a01e again 0 times in 1024 cycles, expected 2 (test races, cycle 21969)

The twelve runs take 396 us of simulated time, against 344 us before (``single_ring``
4 to 17, ``many_rings`` 14 to 18, ``line_burst`` 4 to 24, ``out_of_order`` 13 to 21 and
``registers`` 29 to 36). With the bench built at ``-O0`` they took 33.5 s of wall time
together, on a machine whose load stood at 14 for 15 cores, against 31.5 s before at a
load of about 6. ``races`` is unchanged at 113 us against its watchdog of 120 us. After the doorbell checks of ``window victims`` and
``head refill`` were made one task, ``make bench`` passed again with the twelve runs at
38.5 s together at ``-O0``, beside the top's ECO stage on eight threads. The
sign-off's bench check, which builds a bench of its own, passed in runs M10 to M12.

The scratch copies of the RTL and the bench that selected the mutants at run time are
not kept. ``make bench-lint`` and ``make bench`` passed on the final files. ``make ci``
was not run, and the mutated netlists were read but not simulated.

Draws of the rate mends
-----------------------

The RTL of the rate mends (record Sustained rate with producers ahead) changes the
bank's and the ring partition's draws. ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants -j 4`` on a checkout of it, with the bench of the
same commit:

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - All modules
     - Control logic
     - Coverage
   * - M13
     - ``dre_bank``
     - 29 of 30
     - 17 of 20, one set aside
     - pass
   * - M14
     - ``dre_ring``
     - 28 of 30
     - 17 of 20
     - pass
   * - M15
     - ``manta_dre``
     - 27 of 30, two of them equivalent
     - 19 of 20, one equivalent
     - pass

Survivors:

.. list-table::
   :header-rows: 1

   * - Level and number
     - Change
   * - bank 11
     - bit 0 of the constant in ``syndrome == 8'(1 << row)`` of one SEC-DED decoder inverted
   * - bank 95
     - ``!(|hit_valid)`` stuck at 1 in the snoop response's ``pending``
   * - bank 99
     - the data port's address select after ``install_second`` stuck at 1 (as run M10)
   * - bank 100
     - ``|hit_valid`` stuck at 0 as the condition of a READ's action
   * - ring 15
     - bit 0 of the constant in ``fetch_left == 2'd1`` inverted in ``finished``
   * - ring 27
     - ``dropped`` of ring 27 stuck at 1 (as run M12)
   * - ring 98
     - the line compare of the server's queue check stuck at 1 for the entering line
   * - ring 100
     - ``fetch_left == 2'd1`` stuck at 0 in ``finished``
   * - ring 101
     - ``!head_known[k]`` stuck at 1 in ``head_load`` (as run M12)
   * - top 7
     - ``~single_error`` inverted in the uncorrectable flag of one SEC-DED decoder of ``u_bank3``
   * - top 18
     - ``returned_generation[generation]`` stuck at 0 in the read-data generation check
   * - top 31
     - the ``clk`` reset echo synchronizer's output stuck at 1
   * - top 104 (control)
     - ``install_start`` stuck at 1 as the load condition of ``install_index`` in ``u_bank2``

Bank 99 and ring 27 and 101 survived the earlier draws for the reasons given above.
Bank 95 acts only when a snoop finds its line both valid in a way and in a visible fill
buffer, which the bank never allows (specification, hazard Two requests for one line or
one set), so it is expected to be equivalent. Bank 11, bank 100, ring 15, 98 and 100 and
top 7, 18, 31 and 104 were not analysed in this draw and have no new bench phase. They
stand as open survivors.

Six of the kept cases in ``tests/cases`` (``mutant_bank_23``, ``mutant_top_8``, ``mutant_top_91``,
``mutant_top_94``, ``mutant_top_100`` and ``mutant_top_104``) were written again against
this RTL with the same fault on the same signal, buffer and bank. All twenty cases were
applied to copies of the RTL and each named run failed with BENCH FAIL, while the same
runs passed on the unchanged RTL built the same way. ``make bench-mutants`` itself was
not run, since it builds the twenty benches one after the other.
