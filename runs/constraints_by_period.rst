Constraints by core period
==========================

The core period is one variable, ``core_period_ns``, set in ``constraints/bnd_clocks.sdc``.
It creates ``clk_core`` and gives the three bounds that follow from it: the crossing bounds in
both directions and the bound on the reset inputs. ``mac_period_ns`` gives ``clk_mac`` and
the bound on ``stat_data``. Release 1.2 keeps 8.695 ns, which ``bnd_clocks.sdc`` takes when
no grade has set the variable. The 133 MHz grade sets 7.5 ns in
``constraints/bnd133_grade.sdc``, and its functional and flow files
(``bnd133_func.sdc``, ``bnd133_flow.sdc``) read that file ahead of the shared ones. The
shift mode does not depend on the core period and is the same in both configurations. The
port budgets stay in nanoseconds, and the scan ports' ``func`` budget stays at 2.6 ns.

``make CONFIG=bnd133`` builds the grade in ``build/bnd133`` with ``design133.json`` and
``signoff/bnd133.toml``. ``make`` without it builds release 1.2 as before.

Release 1.2 from the new constraints
------------------------------------

Run ``rebuild-1.2-period``: a clean clone of commit 480506c, with ``build/`` linked to an
empty folder, ran ``make THREADS=8 finish``. The final DEF has sha256 ``6ec757f9...``, the
checksum in ``runs/release-1.2-def.sha256``, so the layout is unchanged. The flow took 2
minutes 19 seconds.

Run ``sdc-compare``: ``scripts/write_sdc.tcl`` read release 1.2's final DEF and the sign-off's
slow parasitics with the constraints of commit 6168974 and with the new ones, and wrote each
mode back with ``write_sdc``. The ``func``, ``shift`` and flow files written from the two
versions differ only in the date line, so the timer reads the same constraints at 8.695 ns.

::

    PLATFORM_DIR=... KIT_DIR=build/kit SDC_DEF=build/flow/6_final.def \
    SDC_SPEF=build/signoff/bnd/parasitics/slow_1p08V_125C.spef \
    SDC_FILE=constraints/bnd_func.sdc SDC_OUT=new_func.sdc \
    openroad -no_init -no_splash -exit scripts/write_sdc.tcl

At 7.5 ns the grade's ``func`` constraints differ from release 1.2's in four lines: the
``clk_core`` period and the three bounds of one core period.

Release 1.2 signed off again
----------------------------

Run ``release-1.2-period``: ``make signoff THREADS=8`` in that clone, pulled to commit fc854a6, with
the constraints by period, the modes in each configuration, and the bench and model for any core
period. It took 21 minutes and ended with exit status 0, with
``SIGNOFF PASS bnd: 32 passed; not applicable: frozen, levels``, the record item within 2% of the
figures of run ``record-1.2``, every own check passing (the macro cycle check and its failing case
and the slot check among them), and the final DEF checksum ``6ec757f9...`` unchanged.
