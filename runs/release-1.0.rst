Release 1.0
===========

Release 1.0 is commit 30fd68a. Both levels were judged from it with ``signoff run --release`` (``--out`` to folders of their own, six cores each, side by side), on the build folder whose stages match that commit's files: run E4's final database for ``anafi_xfb`` (RTL of ceb378f, flow of a0c1f67 with the round of d4ba0d8) and the ECO stage's second run on it for ``anafi_xfb_eco`` (stage of 6c70e86). The build folder was not made again from a clean checkout for the release; ``make signoff`` builds the same stages from the commit's files (about eight hours).

A release run applies the release bars: an item that stands in ``signoff/pending`` fails there, and the figures are compared with ``runs/signoff.csv``.

Closed design, ``anafi_xfb``
----------------------------

``signoff run signoff/anafi_xfb.toml --release`` ended **SIGNOFF FAIL**: 28 checks passed, ``electrical`` failed, and frozen, antenna, rebuilt, levels and faults had nothing to judge. The record check compared 24 figures with ``runs/signoff.csv`` and passed, and the goals passed. ``electrical`` fails on the two listed items: slew over 320 ps on 16 pins at SS (10 at TT and FF), worst ``_094605_/B2`` 552.5 ps, and capacitance on ``hold17179/Y``, 23.33 fF at SS against 23.04 fF. Slack, clocks, DRC, LVS, routing, IR drop, equivalence, RTL, bench, coverage, mutants and gate simulation passed. The run took 35 minutes.

ECO level, ``anafi_xfb_eco``
----------------------------

``signoff run signoff/anafi_xfb_eco.toml --release`` ended **SIGNOFF FAIL**: 27 checks passed, and ``drc``, ``slack`` and ``electrical`` failed on their listed items. Nothing had to be judged for antenna, rebuilt, levels or faults. The record check compared 25 figures and passed. The goals passed (2.28% of instances changed, against 3%), and so did ``frozen`` (pins, pin order, outline, placement). The failures:

- hold -14.7 ps at FF (9 endpoints) and -0.4 ps at TT, worst ``u_slot_counters.slots[3].offset_count[8]`` to ``u_query.snapshot[362]``;
- slew over 320 ps on 11 pins at SS, worst ``_090047_/C1`` 507.6 ps;
- one V1.S.2 marker at (104.11, 6.85) um.

Setup (+4.2 ps), clocks, LVS, routing, IR drop, equivalence, RTL, bench, coverage, mutants and gate simulation passed. The run took 34 minutes.

CI (``.ci/run`` on a fresh clone of 30fd68a with an empty home folder) passed with 13 steps in 28 minutes, beside the two release runs.

Neither level is signed off. What stays open, with figures and causes, is in ``signoff/pending`` and in the README.
