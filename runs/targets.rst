Targets table
=============

Written by ``python3 scripts/checks/targets.py`` on the build of this pass:
the partitions' ECO databases of commit d078089 with their full sign-off
runs, and the top's ECO database (commit de1c0bb, on those partitions'
views) with its full sign-off run. Copied unchanged from
``build/checks/targets.txt``. Utilization is held by
``floorplan_check.py`` (bank 45.8%, merge 48.0% at the routed ECO
databases).

    ==================  ======  =========================  ==============================  ======  ======================================================
    target              level   limit                      measured                        result  source
    ==================  ======  =========================  ==============================  ======  ======================================================
    outline             engine  1.6:1 within 1%            400.464 x 250.290 um, 1.6000:1  pass    build/flow/engine/results/asap7/engine/eco/6_final.odb
    plain channels      engine  at most 12 um              6.048, 10.584, 6.048 um         pass    build/flow/engine/results/asap7/engine/eco/6_final.odb
    SLVT share          engine  at most 32% of cells       4.4% (781 of 17732)             pass    build/flow/engine/results/asap7/engine/eco/6_final.odb
    SLVT share          bank    at most 32% of cells       9.5% (1584 of 16628)            pass    build/flow/bank/results/asap7/bank/eco/6_final.odb
    SLVT share          merge   at most 32% of cells       8.2% (1775 of 21667)            pass    build/flow/merge/results/asap7/merge/eco/6_final.odb
    SLVT share          all     at most 32% of cells       8.4% (8892 of 105911, 4 banks)  pass    build/flow/engine/results/asap7/engine/eco/6_final.odb
    clock insertion     engine  at most 650 ps at SS       579 ps                          pass    build/signoff/engine/report.json
    clock skew          engine  recorded                   94 ps                           pass    build/signoff/engine/report.json
    clock insertion     bank    at most 400 ps at SS       273 ps                          pass    build/signoff/bank/report.json
    clock skew          bank    recorded                   65 ps                           pass    build/signoff/bank/report.json
    clock insertion     merge   at most 400 ps at SS       274 ps                          pass    build/signoff/merge/report.json
    clock skew          merge   recorded                   96 ps                           pass    build/signoff/merge/report.json
    IR drop             engine  at most 2%                 1.93%                           pass    build/signoff/engine/report.json
    IR drop             bank    at most 1%                 0.81%                           pass    build/signoff/bank/report.json
    IR drop             merge   at most 1%                 1.24%                           MISS    build/signoff/merge/report.json
    reserved M7 tracks  engine  every third M7 track free  clear                           pass    build/flow/engine/results/asap7/engine/eco/6_final.odb
    throughput_rpc      engine  at least 1                 1                               pass    build/signoff/engine/report.json
    latency_cycles      engine  at most 21                 19                              pass    build/signoff/engine/report.json
    ==================  ======  =========================  ==============================  ======  ======================================================
