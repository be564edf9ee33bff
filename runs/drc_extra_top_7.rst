Extra DRC rules on the top of release 1.3
=========================================

The kit's extra DRC rules ran on the top GDS of run ``signoff_clean_10`` (sha256 ``1ac451cc...``), release
1.3's top. The finished top and engine of that run were copied into the build folder of a clone of c605eb8,
where ``make drc-extra LEVEL=dfe_top THREADS=4`` streamed the GDS again from the same DEF, with the same sum,
and ran sign-off on a copy of the top's configuration with ``extra_rules = true``, at 4 threads, beside the
clean run, the release runs and CI::

    signoff run build/dfe_top_drc_extra.toml -j 4 --only drc --out build/signoff_drc_extra_top

It passed, 8,069 s for the whole target:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 8041 s
            note: black boxes, not checked inside: dfe_engine (passed in build/signoff/dfe_engine/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The engine's report named there is that of ``signoff_clean_10``, whose whole run includes the extra rules on
the engine's GDS. The run took longer than ``drc_extra_top_6`` (6,544 s) because the machine's other runs
shared its cores.
