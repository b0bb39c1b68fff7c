R07 Trimming the tree's delay chains (experiment)
=================================================

An experiment outside the flow, on a copy of the R05 tree database (commit c474c4b, with the
stitch that R05 found faulty; the clock tree does not depend on the chain order). The script is
``runs/scripts/r07_trim_delay_chains.tcl``; the repair stages that followed are the flow's own
(``flow/repair_setup.tcl`` and ``flow/repair_hold.tcl``, four threads).

Why
---

R05 found the tree builder's delay buffers (``delaybuf_*``, BUFx12, about 31 ps each at SS)
setting both the hold buffer count and the worst setup path: chains of up to 13 of them pad the
register branches towards the latency of the gated branches and overshoot.

What the script does
--------------------

For each chain of delay buffers it takes the mean SS clock arrival (midway between early and
late) of the registers below the chain's end, through buffers and clock gates, and removes one
buffer from the chain's end for each 31 ps that this mean lies above the mean of all core clock
registers (rounding from 0.7 of a step). It retimes and repeats until a pass removes nothing, then
legalises.

Figures
-------

Core clock register arrivals at SS, 8,676 registers:

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean (ps)
     - Standard deviation (ps)
     - Earliest to latest (ps)
   * - as built
     - 724.7
     - 27.1
     - 659.6 to 793.3
   * - after pass 0 (17 buffers removed)
     - 717.3
     - 19.9
     - 659.6 to 768.1
   * - after passes 1 and 2 (5 more)
     - 715.5
     - 18.8
     - 659.6 to 749.7

Repair on each tree, same scripts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree as built (R05)
     - Trimmed tree
   * - Setup at SS on the tree (WNS / TNS, ps)
     - -116.8 / -4,561.0
     - -86.8 / -3,302.4
   * - Hold at SS on the tree (WNS / TNS, ps)
     - -100.0 / -27,176.9
     - -95.0 / -17,079.3
   * - Setup at SS after setup repair (ps)
     - +10.5
     - +12.8
   * - Hold at FF before hold repair (WNS / TNS, ps; endpoints)
     - -58.3 / -21,417.7; 3,298
     - -64.2 / -16,511.7; 3,345
   * - Hold buffers inserted at FF
     - 4,837
     - 4,441
   * - Hold buffer share of cell area
     - 4.68%
     - 4.31%

Reading
-------

Trimming takes 30 ps off the worst setup path and about a third off the hold TNS at SS, but the
number of failing hold endpoints at FF stays at about 3,300 and the hold buffers fall by only 8%.
The chains are therefore not what sets most hold buffers; the spread that is left (90 ps at SS)
comes from the gated branches themselves. The trim is not in the flow yet: it would move the
SRAM clock lead and the test clock padding, which ``flow/cts.tcl`` sets after the tree, so it
has to run before those steps and be checked against both.
