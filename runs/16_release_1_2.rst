Runs 36 to 47: release 1.2, a metal-only change
================================================

Release 1.2 changes the reset value of ``ITER_CAP`` from ``0x20`` to ``0x10``
and the value of ``ID`` from ``0x474A4B01`` to ``0x474A4B02``, on the
routed release 1.1 tops of both revisions, with spare cells and wires only.
The specification, section *Metal-only revision*, gives the method. The
clusters are those of release 1.1, unchanged.

Runs 36 to 39 are one ``make signoff`` of release 1.1 on this machine before
any ECO work (commit ``d872067`` with the synthesis script's ``DESIGN``
option, which left both synthesized netlists byte-identical): all four
levels gave SIGNOFF PASS with the figures of runs 28 to 31, and every own
check and the pin comparison passed. Runs 40 and 41 are the ECO tops'
sign-off runs with ``--record``, which added their rows to
``runs/signoff.csv``. Runs 42 to 47 are the release run (see `Release run`_).

Logic change
------------

The register-paired comparison of each revision's 1.1 top netlist with the
synthesis of the patched RTL lists four registers whose next state differs.
For each, the change is the old D net combined with a difference term:

=================== ============================ ============================ ==========================
register            old cone                     new cone                     spare, base (narrow)
=================== ============================ ============================ ==========================
``access_rdata[0]`` read mux, ``ID`` bit 0 = 1   old D XOR read of ``ID``     ``spare_44_xor2_0``
                                                                              (``spare_43_xor2_0``)
``access_rdata[1]`` read mux, ``ID`` bit 1 = 0   old D XOR read of ``ID``     ``spare_43_xor2_0``
                                                                              (``spare_60_xor2_0``)
``cfg_iter_cap[4]`` sets 0 in reset              old D XOR reset              ``spare_60_xor2_0``
                                                                              (``spare_42_xor2_0``)
``cfg_iter_cap[5]`` sets 1 in reset              old D XNOR not reset         ``spare_60_xnor2_0``
                                                                              (``spare_42_xnor2_0``)
read of ``ID``      (new)                        NOR2(not ``access_do``,      ``spare_44_nor2_0``,
                                                 NAND2(not ``held_write``,    ``spare_44_nand2_1``
                                                 ``held_index`` = 0))         (``spare_43_nor2_1``,
                                                                              ``spare_43_nand2_1``)
=================== ============================ ============================ ==========================

A read of ``ID`` is ``access_do`` and not ``held_write`` and ``held_index``
= 0, the cycle in which the read data register loads.

The difference term uses nets that synthesis had already built:
``held_index`` = 0 for the ``ID`` arm of the read mux, and the inverted
``access_do`` and ``held_write``. The reset term is a copy of the
synchronized core reset (``cfg_iter_cap[4]``) and of its complement
(``cfg_iter_cap[5]``). Each gate sits on the free spare nearest the register
that it drives, or for the two inner gates the gates that they feed:

==== ====== ==================== ======= ==================== =======
gate type   base spare           um      narrow spare         um
==== ====== ==================== ======= ==================== =======
g1   NAND2  ``spare_44_nand2_1`` 0.5     ``spare_43_nand2_1`` 0.9
g2   NOR2   ``spare_44_nor2_0``  11.0    ``spare_43_nor2_1``  8.6
g3   XOR2   ``spare_44_xor2_0``  18.2    ``spare_43_xor2_0``  16.1
g4   XOR2   ``spare_43_xor2_0``  19.1    ``spare_60_xor2_0``  14.4
g5   XOR2   ``spare_60_xor2_0``  6.1     ``spare_42_xor2_0``  12.3
g6   XNOR2  ``spare_60_xnor2_0`` 9.9     ``spare_42_xnor2_0`` 15.5
==== ====== ==================== ======= ==================== =======

The distance is from the cell's centre to the driven register (g3 to g6),
to the gate fed (g1) or to the mean of the gates fed (g2). Each group holds
one XOR2 and one XNOR2, so the four merge gates take three or four groups.
After the change each top has 974 free spare cells besides the tie cells
(980 in release 1.1), and the clusters keep all 448 each.

Routing and masks
-----------------

The scratch routing on M2 and M3 left the base top with three violations
in the full design after its first round (two end-of-line rules on M2
between ``eco_g4_xor2`` and its neighbour ``_08050_``). The second round
routed ``_08050_`` anew as well and left none. The narrow top was clean
after one round. The router's rule check of the full design reads 0
violations in both, and so do sign-off's routing and LVS checks.

================================== =================== ===================
figure                             base top (run 40)   narrow top (run 41)
================================== =================== ===================
nets rerouted (goal at most 24)    19                  18
of which new spare outputs         6                   6
old D nets, routed anew            4                   4
nets that gain a branch            5                   5
tie nets of the groups used        3                   3
neighbours routed anew             1 (``_08050_``)     0
cells added, removed, moved, sized 0, 0, 0, 0          0, 0, 0, 0
masks changed                      M1, V1, M2, V2, M3  M1, V1, M2, V2, M3
masks proved unchanged             V3, M4 to M9, V4 to V9, Pad (``[frozen]`` layers)
================================== =================== ===================

M1 changes only under the first vias of the new wires (the via's lower
enclosure); no wire runs on M1. Sign-off's ``[frozen]`` table passed with
``base_layers``, ports, pins, pin order, outline and clock tree unchanged,
and with no ``except``.

Slack
-----

At the rewired registers, in the function mode from the final parasitics
(``make eco-paths``, reports ``eco_paths_SS.rpt`` and ``eco_paths_FF.rpt``
of each top's build folder):

===================== ============ ============ ============ ============
register D            base 1.1     base 1.2     narrow 1.1   narrow 1.2
===================== ============ ============ ============ ============
``access_rdata[0]``   +798.4/+32.1 +727.8/+56.7 +794.9/+31.2 +725.4/+55.9
``access_rdata[1]``   +703.3/+32.2 +619.1/+59.3 +726.6/+32.0 +654.6/+54.5
``cfg_iter_cap[4]``   +775.6/+32.6 +728.0/+40.3 +842.5/+40.6 +796.0/+51.6
``cfg_iter_cap[5]``   +842.3/+39.7 +778.3/+54.9 +857.1/+34.7 +798.3/+52.0
===================== ============ ============ ============ ============

Each pair is setup at SS and hold at FF, in ps. The XOR gate and its wires
cost 50 to 85 ps of a wide setup margin and add 8 to 27 ps of hold. The
top's figures are those of release 1.1 to within 1 ps:

==================================== ====================== ======================
figure                               base, run 29 / run 40  narrow, run 31 / run 41
==================================== ====================== ======================
setup at SS                          +178.8 / +178.8 ps     +166.7 / +166.6 ps
hold at FF                           +12.4 / +12.4 ps       +9.9 / +9.9 ps
flat setup at SS, hold at FF         +51.7, +7.7 ps / same  +41.9, +8.0 ps / same
insertion, skew over 59,279 flops    524.9, 62.5 ps / same  510.2, 47.7 ps / same
trunk to the cluster clock pins      315.7, 30.1 ps / same  308.4, 30.9 ps / same
static drop at the top               0.984% / 0.984%        1.042% / 1.042%
power                                233.14 / 233.14 mW     233.35 / 233.35 mW
mutants caught                       28 of 30 / 28 of 30    28 of 30 / 28 of 30
==================================== ====================== ======================

The flat figures, insertion and skew are from the own checks of the ECO
layouts (``make eco-check-own``), which also passed channels, Vt share,
spares (the six used spares named), scan shift and the four-state reset
check, and the pin comparison of the narrow ECO top with the base ECO top.
The spare check fails, as it should, on the base ECO top when it is not told
which spares the change uses.

Left unchecked
--------------

* Sign-off's DRC runs the flow's deck on a sample of 378 of the die's 1,890
  windows. Its report does not say whether the windows around the changed
  wires were drawn. The changed wires are covered by sign-off's routing
  check of the technology rules and by the router's check of the full
  design, both with 0 violations.
* The difference term is found by simulating both netlists on 32,768 random
  states; the proof that the patch is right is sign-off's ``equiv`` check
  against the patched synthesis and its ``rtl`` check against the patched
  RTL, which both passed.
* No scan test pattern was run on the used spare gates; they are
  combinational and lie in the function path of registers whose chains
  shift as before.

Release run
-----------

Runs 42 to 47 are one ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=14`` in a fresh clone of commit ``3b2b49d`` with an empty build
folder. It gave SIGNOFF PASS with the release bars at the base cluster
(run 42, 29 checks), base top (43, 30), narrow cluster (44, 30), narrow top
(45, 31), base ECO top (46, 31) and narrow ECO top (47, 31), each ECO with
its ``[frozen]`` table passing and no ``except``, and the record checks
passed against ``runs/signoff.csv``. All final DEFs are byte-identical to
those of runs 36 to 41. The own checks of both revisions and of both ECO
tops and both pin comparisons passed in the same command, which exited 0
after 2 h 40 min.

``make handoff`` at commit ``3b2b49d`` stopped at the ECO top: the hand-off
compared the ECO top's LEF and SDC with release 1.1's, and they differed.
The LEF written from the ECO database, which is read from the spliced DEF,
lost its pins, and the SDC's reference registers for the port budgets came
out as other registers near the same mean arrival. The hand-off now copies
the LEF and SDC of release 1.1, which the change keeps, and compares the ECO
top's pin table with release 1.1's instead; it passes for both revisions.
(Corrected in release 1.3: the LEF had not lost its pins. All 268 were
there with release 1.1's shapes, with the supply pins first, because a
database read from a DEF lists its ports in the DEF's order. The hand-off
now writes the ECO top's own LEF and compares it pin by pin; see *Runs 48
to 51: release 1.3*.)
The summaries ``runs/summary/base-eco.*`` and ``narrow-eco.*`` came from
runs 40 and 41; since release 1.3 they come from its release runs 56 and 57,
with the same figures.
