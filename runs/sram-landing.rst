SRAM supply landings: the cluster's M4.W.3 markers
===================================================

Release 1.0 left the cluster open on one item of its drc, 11,587 markers of M4.W.3 in so-cluster-r3, every one
inside an SRAM outline of an engine slot. The engine itself passed, because at its own level the sign-off draws
each black box's LEF pins into the layout, and the pads merge with them there. One level up the engine is a cell of
the cluster's GDS and its SRAMs are empty, so the same pads stand alone.

Trace
-----

Every marker sat on the M4 pad of one V4 array (``via4_5_216_96_2_1_250_58``, two cuts of 216 x 24 nm) where an M5
strap of the engine crosses an SRAM supply pin. The pad is the crossing itself, 0.216 um wide and 0.096 um tall.
The deck's M4.W.3 takes every M4 shape narrower than 481 nm and flags a vertical edge whose length is an even
multiple of 24 nm, 48 to 480 nm. The pad's 96 nm edges are such a length, so the pad breaks the rule alone and is
legal only merged with the SRAM's pin metal, which our GDS does not hold. An integrator's deck with the same black
boxes would see the same markers, so the fix belongs in the engine's grid and not in the sign-off's treatment of
black boxes.

Two shapes pass the rule without the SRAM. An M4 enclosure 72 nm tall (an odd multiple of 24 nm) fits one cut row
only, since the array's two rows at 34 nm spacing need 82 nm, and would halve the cuts on every landing. A bar
along the pin at least 481 nm long leaves the arrays as they are, so we took the bar.

Fix
---

After ``pdngen`` the engine's grid stage (commit 741bee8) reads every SRAM instance's M4 pin shapes from the
database, placed by the instance's transform, and every V4 via of VDD and VSS with its M4 box. For each via inside
an SRAM outline it finds the supply pin of the via's own net under it, and stops if there is none. It then draws an
M4 stripe of that net, 0.528 um long and exactly as tall as the pin, centred on the via and slid along the pin where
it would pass the pin's end or come within 48 nm of a signal pin at the macro's edge (M4.S.2 and M4.S.3 ask for 40).
It stops if a bar cannot cover its pad. The stage drew 4,301 bars, one on every landing. The first try held the
bars 100 nm from the signal pins and stopped on a strap that crosses ``u_dfa.u_trans_low`` 76 nm from them (the pad
itself already stands there), so the clearance became 48 nm.

The bars lie on the pins, inside the SRAMs' obstructions, so the sign-off's routing check accepts them as supply
metal touching a pin of its own net. The rest of the flow ran unchanged and gave engine-8 and cluster-7.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - eng-land-s0
     - engine-8, ``--only drc,lvs,routing,grid``, default draw
     - pass, 55 of 272 windows, 24 of them with landing bars
   * - eng-land-s2
     - engine-8, the same with ``--seed 2``
     - pass, 55 windows, 23 with landing bars
   * - clu-land-s0
     - cluster-7, ``--only drc,lvs`` at 4 jobs
     - lvs pass in 556 s; drc stopped after 65 of 495 windows, none with SRAM landings (the draw takes the windows
       with most signal wires first, and at 4 jobs the rest would have taken over two hours)
   * - so-engine-l1
     - engine-8, whole run
     - SIGNOFF PASS
   * - so-cluster-l1
     - cluster-7, every check but mutants (a bench change was being measured beside it), 14 jobs
     - drc and lvs pass, and every other check but ``record``, whose figures had moved from release 1.0
   * - clu-drc-s2
     - cluster-7 (the layout of release 1.1), ``--only drc --seed 2``, 14 jobs, after release-4
     - pass, 495 windows, 163 of them with landing bars (7,614 bars), no M4.W.3 marker in the deck's output

The drc of so-cluster-l1 ran on 495 of 2,475 windows. 150 of them hold landing bars, 6,872 bars in all, and the
deck's own output for those windows holds no M4.W.3 marker. 463,207 markers in 15 rules that stock blocks break
too were not judged, as before.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.0 (engine-7, cluster-6)
     - engine-8, cluster-7 (741bee8)
   * - M4.W.3 markers judged in the cluster
     - 11,587 (so-cluster-r3)
     - 0 (so-cluster-l1)
   * - cluster lvs
     - pass
     - pass
   * - engine setup at SS, sign-off
     - +57.2 ps
     - +52.6 ps (so-engine-l1)
   * - engine hold at FF, sign-off
     - +8.4 ps
     - +3.7 ps (so-engine-l1, ``rlane_in_data[146]`` into ``return_lane[2]``)
   * - engine IR drop, worse rail
     - 0.61%
     - 0.51% (so-engine-l1)
   * - cluster setup at SS / hold at FF, sign-off
     - +128.9 / +24.5 ps
     - +100.9 / +24.3 ps (so-cluster-l1)
   * - cluster IR drop, VDD / VSS
     - 1.47% / 1.49%
     - 1.47% / 1.49% (so-cluster-l1)

The timing and area figures moved because the engine was routed again, not because of the bars: the router's
result changes with any change of its input, and the cluster's top cells follow the engine's new views (cell area
3,352 against 3,216 um2, which the record check flagged). Timing through the SRAMs rests on their typical-only
views, so those figures are estimates. The M4.W.3 figures of the cluster cover two draws of windows, the default seed and seed 2, and
not the whole die. The ``dpi_cluster:drc`` row in the pending list and its stand-in check, ``make drc-blackbox``, were
removed with its bad case and CI step, since the item they stood for now passes.
