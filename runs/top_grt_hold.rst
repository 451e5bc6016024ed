=======================================
Top without hold repair at global route
=======================================

The top's flow repairs hold twice before its ECO: in the clock stage, on
placement estimates, and again in the global route stage, on global-route
parasitics with a 10 ps margin. The second repair took 53 to 66 minutes of
the release build's wall time and still ended at -13.6 ps:

.. code-block:: none

   repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   [INFO RSZ-0046] Found 1286 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   Took 3373 seconds: repair_timing -setup_margin 0 -hold_margin 10 ...

The 22 is the count of the repair's last pass only: the resizer's count
restarts with each legalization inside the repair. The ``hold*`` cells in the
stages' databases of the run of ``b9fc8db`` (record ``release_1_1``) are
8,933 after the clock stage, 11,225 after global route and 12,633 after the
ECO of record ``top_eco_rerun``. So the global route put 2,292 hold buffers,
which the ECO then judges again at FF on extracted wires.

Probe
-----

The probe took that run's clock-stage database (``4_cts.odb``, as record
``top_eco_rerun`` used it) in a scratch build folder, ran the global route
stage with ``HOLD_SLACK_MARGIN=-1000`` on make's command line, so that the
stage's repair mends setup alone, then the detailed route and the final
report at six threads, and the ECO stage's estimate and repair with the
settings of ``make top-eco-final``. It stopped before the ECO's route,
because its detailed route beside the release build's would have put two
routes of about 21 GB each on the 47 GB machine. The commit is
``3564782``; nothing in the repository was changed for it.

=======================================  ======================  ======================
Figure                                   flow as committed       no hold repair at
                                         (record                 global route (probe)
                                         ``top_eco_rerun``)
=======================================  ======================  ======================
global route stage, wall time            65.5 min (8 threads)    9.9 min (6 threads)
hold buffers after global route          11,225                  8,933
before the ECO, setup SS / hold FF       -35.8 / -37.7 ps        -30.1 / -83.1 ps
hold endpoints found by the ECO          1,211                   1,864
hold buffers after the ECO's repair      12,633 (1.34 a flop)    12,088 (1.28 a flop)
cells legalized / nets routed again      1,463 / 2,899           3,204 / 5,900
ECO's estimate after its repair          setup +22.0, hold       setup +18.3, hold
(flow's view, ps)                        -1.4 then +12.0         -0.9 then +12.0
=======================================  ======================  ======================

The global-route repair spares the ECO 1,747 buffers but costs 2,292, so
leaving it out saves about 545 hold buffers and about 55 minutes of the
release build. It does not reach one buffer a flop: the clock stage alone
puts 8,933 (0.95 a flop) on placement estimates, with a 10 ps margin.

Not done
--------

The probe's ECO was not routed and has no sign-off, so its setup, hold,
slew and port skew after the route are unknown. The ECO moves twice as many
cells as in the committed flow, and its route of every net along the guides
must still end clean. A full ``make signoff`` with the global route's hold
repair left out is the next step for the build's wall time and the hold
buffers.
