Targets table
=============

Written by ``python3 scripts/checks/targets.py`` on the session's build at commit 0d1d19c:
the partitions' ECO databases and full sign-off runs, and the top after its
clock tree (the top has no routed database and no sign-off run, so its
clock, IR drop and bench rows are not run). Copied unchanged from
``build/checks/targets.txt``.

    ==================  ======  =========================  ==============================  ======  =====================================================
    target              level   limit                      measured                        result  source
    ==================  ======  =========================  ==============================  ======  =====================================================
    outline             engine  1.6:1 within 1%            400.464 x 250.290 um, 1.6000:1  pass    build/flow/engine/results/asap7/engine/base/4_cts.odb
    plain channels      engine  at most 12 um              6.048, 10.584, 6.048 um         pass    build/flow/engine/results/asap7/engine/base/4_cts.odb
    SLVT share          engine  at most 32% of cells       4.0% (770 of 19146)             pass    build/flow/engine/results/asap7/engine/base/4_cts.odb
    SLVT share          bank    at most 32% of cells       8.6% (1608 of 18673)            pass    build/flow/bank/results/asap7/bank/eco/6_final.odb
    SLVT share          merge   at most 32% of cells       6.9% (1808 of 26352)            pass    build/flow/merge/results/asap7/merge/eco/6_final.odb
    SLVT share          all     at most 32% of cells       7.5% (9010 of 120190, 4 banks)  pass    build/flow/engine/results/asap7/engine/base/4_cts.odb
    clock insertion     engine  at most 400 ps at SS       not run                         MISS    build/signoff/engine/report.json
    clock skew          engine  recorded                   not run                         MISS    build/signoff/engine/report.json
    clock insertion     bank    at most 400 ps at SS       273 ps                          pass    build/signoff/bank/report.json
    clock skew          bank    recorded                   88 ps                           pass    build/signoff/bank/report.json
    clock insertion     merge   at most 400 ps at SS       287 ps                          pass    build/signoff/merge/report.json
    clock skew          merge   recorded                   145 ps                          pass    build/signoff/merge/report.json
    IR drop             engine  at most 2%                 not run                         MISS    build/signoff/engine/report.json
    IR drop             bank    at most 1%                 0.58%                           pass    build/signoff/bank/report.json
    IR drop             merge   at most 1%                 0.70%                           pass    build/signoff/merge/report.json
    reserved M7 tracks  engine  every third M7 track free  clear                           pass    build/flow/engine/results/asap7/engine/base/4_cts.odb
    throughput_rpc      engine  at least 1                 not run                         MISS    build/signoff/engine/report.json
    latency_cycles      engine  at most 21                 not run                         MISS    build/signoff/engine/report.json
    ==================  ======  =========================  ==============================  ======  =====================================================
