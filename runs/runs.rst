Runs
====

One row a run, kept in ``runs.csv``. Timing is setup at the slow corner with
5% OCV and 0.26 ns of uncertainty, with ideal clocks and placement parasitics
until a clock tree exists. Each run that decided something has a record beside
this file.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
