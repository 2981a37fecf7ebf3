Targets table
=============

Written by ``python3 scripts/checks/targets.py`` in run r8, the
uninterrupted ``make signoff`` on a clean clone of commit 0374980: the
partitions' ECO databases (variant ``eco``) and the top's second ECO round
(variant ``hold``), each with its full sign-off run. Copied unchanged from
``build/checks/targets.txt``; it equals run r1's table line for line.
Utilization is held by ``floorplan_check.py`` (bank 45.8%, merge 48.1% at
the routed ECO databases).

    ==================  ======  =========================  ==============================  ======  =======================================================
    target              level   limit                      measured                        result  source
    ==================  ======  =========================  ==============================  ======  =======================================================
    outline             engine  1.6:1 within 1%            400.464 x 250.290 um, 1.6000:1  pass    build/flow/engine/results/asap7/engine/hold/6_final.odb
    plain channels      engine  at most 12 um              6.048, 10.584, 6.048 um         pass    build/flow/engine/results/asap7/engine/hold/6_final.odb
    SLVT share          engine  at most 32% of cells       3.8% (791 of 21061)             pass    build/flow/engine/results/asap7/engine/hold/6_final.odb
    SLVT share          bank    at most 32% of cells       9.5% (1584 of 16627)            pass    build/flow/bank/results/asap7/bank/eco/6_final.odb
    SLVT share          merge   at most 32% of cells       8.2% (1772 of 21711)            pass    build/flow/merge/results/asap7/merge/eco/6_final.odb
    SLVT share          all     at most 32% of cells       8.1% (8899 of 109280, 4 banks)  pass    build/flow/engine/results/asap7/engine/hold/6_final.odb
    clock insertion     engine  at most 650 ps at SS       560 ps                          pass    build/signoff/engine/report.json
    clock skew          engine  recorded                   92 ps                           pass    build/signoff/engine/report.json
    clock insertion     bank    at most 400 ps at SS       273 ps                          pass    build/signoff/bank/report.json
    clock skew          bank    recorded                   45 ps                           pass    build/signoff/bank/report.json
    clock insertion     merge   at most 400 ps at SS       273 ps                          pass    build/signoff/merge/report.json
    clock skew          merge   recorded                   80 ps                           pass    build/signoff/merge/report.json
    IR drop             engine  at most 2%                 1.93%                           pass    build/signoff/engine/report.json
    IR drop             bank    at most 1%                 0.81%                           pass    build/signoff/bank/report.json
    IR drop             merge   at most 1%                 0.70%                           pass    build/signoff/merge/report.json
    reserved M7 tracks  engine  every third M7 track free  clear                           pass    build/flow/engine/results/asap7/engine/hold/6_final.odb
    throughput_rpc      engine  at least 1                 1                               pass    build/signoff/engine/report.json
    latency_cycles      engine  at most 21                 19                              pass    build/signoff/engine/report.json
    ==================  ======  =========================  ==============================  ======  =======================================================
