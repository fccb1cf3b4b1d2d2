Quick start as written, release 4.1
===================================

The README's quick start was run as a new user would, first before release 4.1 changed anything in
it, then at release 4.1's commit (below). A fresh clone of 3948cfc (release 4.0's record commit, whose README gives release 4.0's figures)
was made in a folder of its own, with build/ a plain folder in the clone and HOME an empty
folder. The shell kept only the machine's PATH and its kit variables (FLOW_HOME, PDK_ROOT and
PYTHON_EXE). The three commands were typed as the README gives them, one after the other.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Command
     - Time
     - Result
   * - ``make gds THREADS=8``
     - 3 min 45 s
     - exit 0; final.def c6ebfe81..., release 4.0's layout byte for byte
   * - ``make check-floorplan check-spares picture``
     - 36 s
     - exit 0; every floorplan and scan target PASS, spare list PASS (902 gates in 11
       clusters), both pictures drawn
   * - ``make signoff THREADS=8``
     - 48 min 12 s
     - exit 0; ``SIGNOFF PASS fpn_corrector: 31 passed`` and ``SIGNOFF PASS
       fpn_corrector_1100: 31 passed``, each followed by every own check of its grade passing

Where the README differed
-------------------------

The commands worked as written. These statements around them did not match the run, and the
README was corrected:

* A build fills about 1.6 GB once the layout and checks are made, and 8.1 GB after
  ``make signoff``. The two sign-off runs take 3.6 and 3.0 GB, and their copies of the project for
  the planted faults 1.3 and 0.7 GB of that. The README said 5 GB.
* ``make gds`` took under 4 minutes, where the README said about 5.
* ``make signoff`` took 48 minutes, where the README said 66 (release 4.0's record runs, which
  also wrote the record).
* The last line of ``make signoff`` is an own check's verdict (``XCHECK PASS``), not
  ``SIGNOFF PASS``. Each grade's verdict line comes before that grade's own checks. The README now
  says which lines to read.
* The README asked for room for five copies of the project. Release 4.1 plants five faults at
  1.0 GHz and four at 1.1 GHz, and the copies' sizes are now given instead.

Nothing read the empty HOME. One file was written there, .local/state/yosys/history, by a tool
that the sign-off runs call.

At release 4.1's commit
-----------------------

The quick start was run again in the same way from a fresh clone of 81d4554, release 4.1's
commit, whose README holds the corrections above, with build/ a plain folder in the clone and HOME
an empty folder. The lock's folder stood beside the clone, as the project's sign-off expects it.
No other run was beside it.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Command
     - Time
     - Result
   * - ``make gds THREADS=8``
     - 7 min 2 s
     - exit 0; final.def 13442775..., release 4.1's layout byte for byte
   * - ``make check-floorplan check-spares picture``
     - 1 min 6 s
     - exit 0; every floorplan and scan target PASS, spare list PASS (902 gates in 11
       clusters), both pictures drawn
   * - ``make signoff THREADS=8``
     - 80 min 28 s
     - exit 0; ``SIGNOFF PASS fpn_corrector: 31 passed`` and ``SIGNOFF PASS
       fpn_corrector_1100: 31 passed``, each followed by every own check of its grade passing

The build folder held 8.8 GB at the end, of which each grade's sign-off run took 3.6 GB and its
fault copies 1.3 GB, as the README gives. Again only .local/state/yosys/history was written in
HOME. The commands and the README's statements around them matched the run, except the times:
``make gds`` took 7 minutes, where the README said under 4, and ``make signoff`` 80 minutes, where
it said 48. The release run of the same commit on the same machine that day took longer than the
first release run in every step as well (runs/release_4_1.rst), and the cause was not looked into.
The README now gives both runs' times.
