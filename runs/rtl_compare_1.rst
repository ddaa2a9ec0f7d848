==============================================================
Runs rtl-compare-1 to rtl-compare-3: Slice RTL Comparison
==============================================================

.. ---------------------------------------------------------------------------
.. rtl_compare_1.rst - slice RTL comparison on synthesized netlists
.. ---------------------------------------------------------------------------

1. Result
=========

The sign-off command's RTL comparison of the routed slice (run
``signoff-slice-3``, RTL of commit 7ee3dd0) reported::

    fail registers: 8280 of 11491 registers' next states differ from the RTL:
         u_directory.empty, u_directory.fence[0], u_directory.fence[1000], ...
    fail macros: 24 of 1060 macro inputs differ from the RTL:
         u_sram.g_bank[3].u_sram.u_ram/addr_in[0], ...
    note: 60 registers of the RTL have no partner: u_merge.pack_total[4], ...
    note: 6 registers of the final netlist have no partner: u_directory.entries[0], ...

In the same run the equivalence check proved the routed netlist equal to
the synthesized one (11,535 of 11,535 registers). The RTL comparison passes
on that synthesized netlist, and on the synthesized netlist of the current
RTL. Neither the RTL nor synthesis is therefore the cause.

For these runs the RTL comparison was run alone, with the synthesized
database in place of the final one in the run's build folder, because the
configuration reads the netlist from the final database and fails without
it::

    error run: files.odb: there is no file build/cbt_slice/11_final.odb

The runs are listed in the next table.

===================== ======== ================== ========================= ============= ======== ========
Run                   RTL      Netlist            Registers                 Macro inputs  Outputs  Time (s)
===================== ======== ================== ========================= ============= ======== ========
``signoff-slice-3``   7ee3dd0  routed             8,280 of 11,491 differ    24 differ     169      6,601
``rtl-compare-2``     7ee3dd0  synthesized        11,615 of 11,615 equal    1,060 equal   169      599
``rtl-compare-1``     a91ceaf  synthesized        12,305 of 12,305 equal    1,060 equal   169      487
``rtl-compare-3``     a91ceaf  synthesized, split 12,305 of 12,305 equal    1,060 equal   169      485
===================== ======== ================== ========================= ============= ======== ========

Run ``rtl-compare-2`` read the synthesized netlist that run
``signoff-slice-3`` took as its synthesized input (the same digest). Every
clock and reset item passed in all runs. The only failing item of runs
``rtl-compare-1`` and ``rtl-compare-2`` is the pending row of the slice's RTL
comparison, under which nothing fails there.

2. Routed Netlist
=================

The routed and the synthesized netlist hold the same 11,535 flip-flops
under the same instance names. In the routed netlist every one is a scan
flip-flop whose scan enable, like the scan enable of each of the 103 clock
gates, is buffered from ``scan_en`` without inversion, so holding
``scan_en`` at 0 gives back the synthesized function. The fan-in registers of
the D inputs of ``u_directory.empty``, ``u_directory.valid[3]`` and
``u_directory.fence[100]`` are the same in both netlists.

The differing registers group by clock gate. Behind 77 of the 103 gates all
flip-flops differ, behind 22 none differ, and behind 4 some differ. The next
table gives the counts of the run on the routed netlist.

================== ========== ======== ===============================================
Flip-flops         Total      Differ   Example
================== ========== ======== ===============================================
behind a gate      9,432      7,817    ``u_merge``, ``u_directory.fence``, ``row_word``
ungated            2,103      444      ``u_directory.empty``, ``free_map``
================== ========== ======== ===============================================

The 22 clean gates clock the update queue, the feedthrough skid, 138
sequencer registers and three groups of the drain engine. Every register of
the merge, the directory's fences and the sequencer's row words differ.

In the routed netlist the command found no partner for the registers that
synthesis merged or removed (the walk phase copies, ``step_id``,
``region_next``, ``pack_total``), and it left ``u_directory.valid``,
``u_sequencer.drain_pending`` and 16 bits of ``u_drain.removal_leaf``
unmatched. On the synthesized netlist it reported no register without a
partner. The nets that carry the merged registers are still present in the
routed netlist (for example ``u_sequencer/walk_phase[1]``, behind buffers
from ``phase_search``), under the slash of the flattened hierarchy instead of
the dot of the synthesized one.

The command's comparison of the routed slice is thus wrong on this netlist.
The routed netlist equals the synthesized one (equivalence check), and the
synthesized one equals the RTL (run ``rtl-compare-2``). Which step of the
command loses the partners is not known.

3. Start State and Resets
=========================

The differences do not come from registers without a reset starting at
random. Of the 8,262 differing registers listed by name, 382 have a reset
and 7,879 have none, out of 612 and 10,923 flip-flops of those kinds. The
resets of all 11,491 registers were proved equal.

The 24 differing macro inputs are the address inputs of the four SRAM
banks, while their enables, write strobes and data matched. The address is
chosen between the search result and the port register by
``phase_search``, which in that netlist is the output of the kept walk phase
flip-flop (section 4).

4. Register Copies
==================

Registers whose outputs the RTL marks keep are set to keep in synthesis
after ``proc``, which stops the merging of two kept registers. The earlier
RTL loaded four walk phase copies from one source in one register::

    walk_phase <= {4{phase[0]}};

``wreduce`` ignores keep and folds the bits of a register that share a D
input, so one flip-flop was left. A later merge then put ``phase[1]``, which
has the same input and reset, on that flip-flop. The synthesized netlist
of run ``signoff-slice-3`` shows it::

    BUFx2_ASAP7_75t_R _11708_ ( .A(phase_search), .Y(\walk_phase[0] ) );
    ... the same for walk_phase[1] to walk_phase[3]
    INVx1_ASAP7_75t_L _06786_ ( .A(_02609_), .Y(phase_search) );
    DFFHQNx1_ASAP7_75t_R \walk_phase[0]$_SDFF_PN0_ ( .CLK(clk), .D(_02671_), .QN(_02609_) );

The synthesis script now splits every kept register into one-bit registers
before the coarse synthesis. ``simplemap`` cannot be used for this, because
``keep_hierarchy`` stops with an exception on the single-bit flip-flops that
it makes, so a small map of one-bit ``$dff`` cells is written and applied
instead. With it the earlier RTL keeps all four copies (11,538 flip-flops
instead of 11,535). A register with the same inputs as a kept copy is
still merged into one of the copies, as ``phase[1]`` was into
``walk_phase[3]``. The RTL must mark such a register keep as well.

The current RTL writes no copy in one register with a shared input. Its
kept copies all survive synthesis with and without the split, as the next
table shows.

========================================================= ======== ======== ========
Kept registers (current RTL)                              RTL bits Before   Split
========================================================= ======== ======== ========
``u_directory.g_key[*].key``                              144      144      144
``u_merge.g_lane[*].first_move``                          264      258      258
``u_merge.g_lane[*]`` ``below``, ``at``, ``above``        194      194      194
``u_merge.g_lane[*]`` ``second_pass``, ``high``           4        4        4
``u_merge.g_pack_round[*]`` mask and round                36       36       36
``u_merge.slot_join``, ``slot_link``, tags                95       95       95
``u_drain.valid_pick``, ``valid_slot``, ``valid_data``    3        3        3
``u_drain`` selects and ``send_pick``                     128      128      128
``u_drain.g_bank[*]`` tag and floor                       176      176      176
``u_sequencer.g_bypass[*].g_byte[*].bypass``              128      128      128
========================================================= ======== ======== ========

The six missing bits of ``first_move`` are the moves of entry 0 by 1 to 3
places, which the RTL sets to 0. Apart from kept registers, synthesis
removes constant and unused bits (``region_next[18:0]``, ``index_above[0]``,
79 bits of ``pack_total``), merges ``step_id`` with ``row_address`` and keeps the entry
count as ``u_directory.entries``. The command's comparison handles all of
these on the synthesized netlist.

The split changed the synthesized slice from 103,528 to 102,748 cells and
from 18,604.1 to 18,536.2 um2, with the same 12,272 flip-flops under the
same names. The RTL comparison of that netlist passes (run
``rtl-compare-3``), and the design and bench checks of both levels pass with
6 cycles an update, merge width 32 and 8 cycles of acknowledge latency.

5. Open
=======

- The routed slice of the current RTL does not exist yet, so the
  comparison of a routed netlist was not repeated. The pending row of the
  slice's RTL comparison should state that the command fails on the routed
  netlist alone, with the runs above standing in.
- The merge of a register with the same inputs as a kept copy is not
  prevented in synthesis.
- The timing effect of the split was not measured, and nothing was placed.
- The earlier RTL with the split was synthesized only to count its copies,
  and was not compared.
