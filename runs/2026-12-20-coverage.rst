Coverage
========

``signoff run signoff/usrx.toml --only coverage`` on the RTL of commit
5491d77, with the eleven bench runs, took 30 seconds and passed::

   PASS  coverage     3 of 3 items passed, 30 s
   note: 5 points in constant functions, or in code that constants switch off, are not counted

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Bar
   * - Lines
     - 98.7%
     - 90%
   * - Branches
     - 98.4%
     - 90%

No exclusion is needed. CI runs the check from now on.
