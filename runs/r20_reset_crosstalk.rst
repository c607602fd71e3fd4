Run 20: crosstalk on the reset nets
===================================

Release 1.3's first cut (commit 02ade21, run 19) left the layout's noise estimate with six flagged reset-tree nets at the top and no reason why they could not upset a register. Run 20 is the development that followed, on copies of run 19's build: trials on the estimate, a crosstalk check of the project's own, and the layout change that the check asked for. Runs 21 and 22 built the result (r21 record).

The estimate
------------

The estimate was read on run 19's final top with all but some of the core reset's nets given no load. No single net of the east branch was flagged. Two or three consecutive nets were:

===========================================================  ======================
nets read, the rest of the branch given no load              reading
===========================================================  ======================
any one net of tree_78_net to tree_66_net                    none
tree_77_net and tree_75_net (the crossing's two halves)      1 net, 0.73
tree_78_net, tree_77_net and tree_75_net                     2 nets, 1.00
repeater_79_net, tree_65_net and tree_66_net                 2 nets, 0.85
===========================================================  ======================

The figure thus adds up along a chain. East branches rebuilt by hand on the same layout, with segments of about 800 um of sg13g2_inv_16 and at most six cells in series, read 0.78 to 1.00, through the mid channel or, for the southern register groups, through the lower channel. Wider spacing rules on the branch did not change the figure, because the hand-off parasitics carry no coupling capacitance: the kit's extraction rules ground it. The estimate alone therefore cannot tell whether a flagged net can upset a register, and six cells in series do not clear it at the top's distances.

The check
---------

``make reset-crosstalk`` (specification, Crosstalk on the reset nets) reads the routed wires of both levels flat and takes the share of each reset net's capacitance that switching neighbours hold from the kit's own extraction values, with the nearest wire shielding those behind it and the open length adding substrate capacitance. It simulates each net with its driver's transistor netlist holding the level and every neighbour switching at once at its fastest transition, and adds what the net's driver passes on. ``scripts/receiver_margins.py`` gives the margins from DC sweeps of the kit's cells: 0.469 V at the slow corner and 0.567 V at the fast corner for an inverter held high, 0.488 V and 0.594 V for a register's RESET_B.

A first version took every neighbour within 2 um without shielding and no substrate capacitance. It read the switching share at 0.95 or more on most nets, and three nets over the margin at each corner. That version was not kept, since it departs from the kit's rules, which it now follows.

On run 19's layouts the check fails:

::

  reset_crosstalk: fast 1388 nets, worst tree_66_net 0.617 V against 0.594 V (sg13g2_sdfrbpq_1/RESET_B/1), ratio 1.04
  reset_crosstalk: slow 1388 nets, worst tree_66_net 0.412 V against 0.488 V (sg13g2_sdfrbpq_1/RESET_B/1), ratio 0.84
  reset_crosstalk: fast listed net tree_75_net 0.015 V against 0.653 V, ratio 0.02
  reset_crosstalk: fast listed net tree_65_net 0.546 V against 0.594 V, ratio 0.92
  reset_crosstalk: FAIL, 1 of 2776 readings at or over the margin

tree_65_net and tree_66_net are the leaf nets of the core reset to u_align's ten registers. The registers stand level with each partition in the east column, so each leaf net ran 1.6 to 1.7 mm down the column on Metal4, beside the header data nets (out_hdr_data) that run from u_part0 to their registers. Those neighbours held two thirds of the leaf's capacitance. The net that the estimate read worst, tree_75_net, runs 1,241 um on Metal5 along the mid channel with no signal wire beside it and reads 0.015 V.

The fix
-------

In the east column a reset leaf now takes only registers within 300 um of its inverter, so the ten registers form five leaves, one for each group, and no leaf net runs along the column. The net above them keeps its repeaters, and the core reset keeps six cells in series on the east branch.

Two other trials were not kept. Four times the minimum spacing for the top's reset nets, with sg13g2_buf_16 repeaters, changed the leaf readings little in the first version of the check. Splitting the leaves of both columns, within 150 um or 300 um, with that spacing and those repeaters, passed the check, but it moved the top's clock tree, and hold repair then took 241 more delay cells, mostly on u_align's D pins, and 4,000 um2 more cell area (setup +1.270 ns). The split in the east column alone, with the former spacing and repeaters, left the top's hold-repair delay cells at 64 against 80.

Not checked
-----------

The check reads high by design. It ignores timing windows, puts all of a net's capacitance behind its largest resistance, and uses margins of unloaded cells. It does not see the cells' own Metal1 or the memories' Metal4 and takes half of a wire's open length over them as switching. The memories' pins take the smallest margin of the characterized cells. The coupling values are the kit's nominal extraction values, not a field solution, and were not compared with another extraction.
