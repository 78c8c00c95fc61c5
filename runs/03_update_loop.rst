Update loop restructured in the RTL
===================================

The loop of runs/01 was attacked in the RTL at the same time as the flow
changes of runs/02, on copies placed in their own build folders. Five
attempts were placed. The first three ran with the flow before setup repair
(baseline A), the last two with setup repair (baseline B).

.. list-table::
   :header-rows: 1

   * - run
     - cells synthesized / placed
     - core WNS / TNS (ps)
     - worst path
   * - baseline A, RTL of runs/01
     - 46,906 / 51,382
     - -543.4 / -25,516.6
     - lane 1 ``small_selected[3]`` to ``update_probs[29]``
   * - 1: select copies, three candidate shifts, loop and cost copies of the update register
     - 49,541 / 52,689
     - -610.4 / -26,185.0
     - lane 0 ``small_selected[3]`` to ``update_bounds[14]``
   * - 2: as 1 without the cost copy
     - 48,948 / 52,372
     - -482.8 / -17,799.7
     - lane 0 macro read data to ``update_probs[224]``
   * - 3: as 2 with prefix adders and a parallel leading-one search
     - 50,426 / 52,673
     - -372.1 / -16,631.4
     - lane 0 macro read data to ``update_probs[208]``
   * - baseline B, RTL of runs/01
     - 46,906 / 51,672
     - -5.7 / -12.0
     - lane 0 ``update_end`` to the first cost stage
   * - 4: separate datapaths for forwarded and macro contexts
     - 55,248 / 59,260
     - -12.2 / -116.4
     - lane 1 macro read data to ``update_probs[9]``
   * - 5, kept: one adder per probability, each decoding its own count[5:4]
     - 46,211 / 49,747
     - -5.7 / -75.5
     - lane 0 macro read data to ``update_probs[58]``

Attempt 1 placed the cost copy near x = 214 um and pulled the adders east,
so the copy was dropped. The three-input sums of the original RTL had mapped
to chains of full adders in series; written as one two-operand sum with a
carry in, they map to the prefix adder. Attempt 4 timed well but is 9,000
cells over the plan.

The kept RTL has one copy of each bank select, ``take_update`` and
``take_copy`` per probability (with keep, or synthesis merges them), a
225-bit loop copy of the update register, and every adder decoding its own
count bits through its own select. With setup repair the loop's own path has
+241.6 ps against +14.8 ps before, and the worst paths are now the macro read
into the update register and the first cost stage, each near -6 ps. The
pipeline table of the plan is unchanged: nine edges, the update register
writes the macro at edge 3, forwarding at distances 1 and 2. The bench, the
lane unit bench and the mutant check pass on it.

Not checked here: the placer still spreads each lane's datapath from about
x = 15 to 280 um, and the first cost stage lands near x = 230 um instead of
the plan's 120 to 130 um. The bus plan and its check come with the clock
tree and routing.
