Runs
====

``runs.csv`` has one row for every flow run that decided something, failed runs included, and
each row has a record of its own (``NAME.rst``) with the tool's lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - run
     - name of the run and of its record
   * - date, commit
     - start of the run (UTC) and the commit whose sources it built
   * - stage reached
     - last flow stage that completed
   * - WNS ns, TNS ns
     - worst and total negative setup slack at the slow corner, over all path groups of
       function mode
   * - hold WNS ns
     - worst hold slack at the fast corner
   * - overflow
     - routing overflow, from global routing once it has run and from the placer's RUDY estimate
       before
   * - DRC count
     - violations that the kit's DRC deck reports on the GDS
   * - cell area um2
     - standard-cell area at the end of the run, without SRAMs and pads
   * - note
     - what the figures leave out

A figure that the run did not produce reads "not run".
Timing before the clock tree is built uses ideal clocks and wires estimated from placement.

``signoff.csv`` is written by ``signoff run signoff/madanga.toml --record`` (the sign-off
command), which stores the figures of a whole run there for later runs to compare against; it
is not edited by hand.
