Run 031: release 1.0
====================

Release 1.0 is the layout of run 029, made by ``make signoff`` from a clean
checkout of commit b02623d into an empty build folder. Later commits change
documents, run records, the pending list and the floorplan check's trace of
the scan enable, and none of them is an input of a layout stage, so a clean
checkout of the release commit builds the same layout.

Figures against the README
--------------------------

Every figure of the README's table was compared with run 029's logs:
``runs/signoff.csv`` and the sign-off report for timing, slew, skew, IR drop,
coverage and mutants, and ``make checks`` for the clock tree, SLVT share,
gating share, scan shift, reset, gating rules and power. All are equal. The
one difference is the floorplan check on the final layout: ``make checks`` of
commit b02623d failed it on a fault of its trace, and the check of commit
56175df, which the release carries, passes on the same layout (run 029).

Release verdict
---------------

``signoff run signoff/huanuco_ipr.toml --release -j 4`` ran in the checkout
of run 029, moved to commit 2ce03db, on run 029's build folder. Its pending
list then gave the partial load of run 028 (68.4%), since run 029's figure
came in during the run; the row has the same key and the verdict does not
depend on its text::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 2403 s
   PASS  bench        14 of 14 items passed, 2641 s
   PASS  ir           2 of 2 items passed, 5821 s
   PASS  drc          3 of 3 items passed, 6070 s
   PASS  mutants      2 of 2 items passed, 6254 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS huanuco_ipr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars passed, and the ``record`` check found all 30 figures equal
to those that run 029 wrote to ``runs/signoff.csv``. The run took 104
minutes with 4 jobs. Sign-off does not judge the project's own pending row
(``power_loads``, a key without a colon), so its release verdict is a pass
although the partial-load target is missed. The design is not signed off
for that reason, as the README says.

Open in release 1.0: the partial-load power, 66.3% of the full load against
50% after three design changes (run 029), and the weaknesses listed in the
README.
