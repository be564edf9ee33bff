Extra DRC rules on the top of e556745
=====================================

The kit's extra DRC rules ran on the top GDS of commit e556745, the first top with spare cells, the kit's via
resistance in the flow and the ECO stage's stacking rounds. The GDS (sha256 ``c23179f0...``) was built at
e556745 with ``make finish LEVEL=dfe_top THREADS=8`` on a copy of the engine of run ``signoff_clean_8``, and
run ``signoff_clean_9`` then built a top GDS with the same sum. The run used a copy of the top's configuration
with ``extra_rules = true``, at 4 threads, beside the clean run::

    signoff run build/dfe_top_drc_extra.toml -j 4 --only drc --out build/signoff_drc_extra_top

It passed in 6,544 s:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 6538 s
            note: black boxes, not checked inside: dfe_engine (passed in build/signoff/dfe_engine/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The engine's report named there is that of ``signoff_clean_8``, whose engine GDS has the same sum as that of
``signoff_clean_9`` and whose whole run includes the extra rules. The top of e556745 is not signed off
(``runs/signoff_clean_9.rst``), and the tops built after the engine's scan chain change differ from it, so this
result holds for that GDS only.
