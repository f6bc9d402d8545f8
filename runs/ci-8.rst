CI of release 1.3
=================

Run ci-8 timed commit 71927a1, the release commit of release 1.3, from a clean clone with build/
linked to an empty cache folder: ``bash .ci/run`` under ``env -i`` with only PATH and an empty HOME
set, on the machine of final-7 with nothing else running. It ended ``ci: 6 passed, 0 failed`` with
exit status 0 after 527 s (8 min 47 s), against the aim of about 20 minutes.

.. code-block:: text

   ci: function started
   ci: unit started
   ci: four_state started
   ci: placement started
   ci: four_state passed in 1 s
   ci: unit passed in 12 s
   ci: function passed in 176 s
   ci: placement passed in 441 s
   ci: checks started
   ci: early started
   ci: checks passed in 44 s
   ci: early passed in 86 s
   ci: parts ended after 527 s
   ci: 6 passed, 0 failed

The parts are those of ci-7, with the make status test added to the unit part and the twelfth
bench run (test=added, about 2.5 s) in the function part. No check was dropped. The function part
took 176 s against ci-7's 151 s, since each bench, coverage and mutant run now includes test=added.
