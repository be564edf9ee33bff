The kit's extra DRC rules on the top of release 1.0
===================================================

``make drc-extra LEVEL=dfe_top THREADS=8`` ran at ccf1a41 in the build folder of run ``signoff_clean_2``, on the
top's GDS of release 1.0 (finished DEF ``519454a8...``, GDS ``802d9dae...``), from 01:14 to 03:34 UTC (8,385 s).
It writes a copy of the top's configuration with ``extra_rules = true`` and runs ``signoff run --only drc`` on
it, alone apart from lighter jobs. At most four KLayout processes ran at once, and the machine's memory in use
stayed under 31 GB. ::

    PASS  drc          3 of 3 items passed, 8377 s
            note: black boxes, not checked inside: dfe_engine (passed in build/signoff/dfe_engine/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    drc-extra rc=0 end 2026-12-25T03:33:57Z seconds 8385

The deck item reads ``ran 862 KLayout rules``, and the GDS matches the database (0 missing shapes, 0 differing
cells). The engines are black boxes here, and passed the same rules in their own whole run of
``signoff_clean_2``. Density was not checked.
