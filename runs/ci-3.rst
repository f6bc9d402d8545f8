CI from a clean clone
=====================

Run ci-3 cloned commit 053946d into an empty folder and ran ``bash .ci/run`` with an empty HOME
and only PATH set. Its flow part ran at 8 threads and its sign-off parts at 7, beside a full flow
run at 8 threads that was in synthesis, floorplan and placement over the same 27 minutes, so the
machine's 15 cores were oversubscribed for most of the run.

.. code-block:: text

   ci: four_state passed in 2 s
   ci: unit passed in 18 s
   ci: function passed in 354 s
   ci: placement passed in 1388 s
   ci: checks passed in 184 s
   ci: early passed in 227 s
   ci: parts ended after 1615 s
   ci: 6 passed, 0 failed

The function checks (lock, design, bench, coverage and mutants) now run beside the flow and end
long before placement does, so the time is the flow through global placement plus the early
sign-off run and the target checks, which run side by side after it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - Time
     - Machine
   * - CI of 3a636c3 and 606ba2a, parts in sequence
     - 30 and 37 min
     - busy with other runs
   * - ci-3, parts side by side
     - 26.9 min
     - busy with a full flow run at 8 threads

The aim of 20 minutes is not met. The flow part alone took 23.1 minutes here, against about 25 at
2 threads on an idle machine, and no run on an idle machine was made for this record. Placement
is most of it, and no check can be dropped from it.
