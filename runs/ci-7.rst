CI of the local gate RTL on an idle machine
===========================================

Run ci-7 timed commit 30cda86 from a clean clone with build/ linked to an empty cache folder:
``bash .ci/run`` under ``env -i`` with only PATH and an empty HOME set, on a machine of 15 cores
with nothing else running. It ended ``ci: 6 passed, 0 failed`` with exit status 0 after 509 s
(8 min 29 s), against the aim of about 20 minutes.

.. code-block:: text

   ci: four_state passed in 0 s
   ci: unit passed in 9 s
   ci: function passed in 151 s
   ci: placement passed in 421 s
   ci: checks passed in 48 s
   ci: early passed in 88 s
   ci: parts ended after 509 s
   ci: 6 passed, 0 failed

The parts are those of ci-5 (runs/ci-4.rst), with the route marker reader test added to the unit
part; no check was dropped. The time is under half of ci-5's 18 min 32 s, and the machine, not the
project, accounts for most of that: the release run final-6 on the same machine took 974 s for
detailed routing, against 52 minutes for final-4's on the machine before it. ci-7 therefore shows
that CI meets its aim on this machine; on a machine like the earlier one it would take about as
long as ci-5, which was over the aim by 1 min 28 s when other work ran beside it.
