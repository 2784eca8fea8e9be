Annatto-TFB
===========

Annatto-TFB is the timeframe builder of the detector concentrator. It takes four 64b/66b links and sends their
heartbeat frames, merged by orbit, as a 256-bit timeframe stream.

- `Specification <specification.rst>`__
- `Interface <interface.rst>`__
- `Integration notes <integration.rst>`__
- `Budgets <budgets.rst>`__
- `Models <models.rst>`__
- `Test plan <test_plan.rst>`__
- `Design review <design_review.rst>`__
- `Own checks: scan flush and four-state simulation <own_checks.rst>`__
- `Own checks: timing and power grid <own_checks_timing.rst>`__
