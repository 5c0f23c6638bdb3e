Run 2: unclocked SRAM port clocks
=================================

The first layout of the RTL stopped after global placement, at the constraint
check that follows scan stitching. ``check_setup`` listed eight unclocked
register pins: ``clk1`` of ``u_acc0.u_macro`` to ``u_acc5.u_macro``,
``u_delay_even.u_macro`` and ``u_delay_odd.u_macro``.

Cause
-----

The SRAM wrappers tie the clock of the unused port 1 low on the six
accumulators and the two delay tables. A clock pin held constant is an
unclocked register pin to the timer, so the flow's check stops, and the
sign-off check ``constrained`` would fail the same way. Neither
``set_disable_timing`` nor case analysis on the pin clears it.

Fix
---

The port is idle with ``csb1`` high whatever its clock does, so port 1 should
take ``clk`` as port 0 does. That is an RTL change, passed on to the RTL's
owner. Runs 2 to 5 used local copies of the two wrappers with ``clk1`` on
``clk`` and the RTL otherwise as committed; the flow is not changed for it.

Unchecked
---------

Until the wrappers change, ``make ci`` on the committed RTL stops at this
check.
