Sign-off figures and how the command is called
==============================================

The first release attempt (run rel-1) read +165.7 ps of setup at SS in the history partition from ``signoff run signoff/btb_hist.toml --release -j 4``, typed beside a running ``make`` of the whole design. Release 1.0 (run rel-2) and a later clean ``make -j4 signoff`` on another machine both gave +174.2 ps from ``make``'s own recorded run. Either the command's figures depend on how it is called, or rel-1 read a different database.

Runs
----

A clone at commit 864a50b held copies of release 1.0's ``build/btb_hist/1_synth.v``, ``6_final.odb`` and ``6_final.gds``, whose hashes equal those in rel-2's ``report.json``. Each run below was ``signoff run signoff/btb_hist.toml --only timing`` with its own ``--out``, and each ended SIGNOFF PARTIAL with all 8 timing checks passing. The other groups, the lock check among them, were not run there, and ``--release`` refuses ``--only``, so rel-2's own release run stands in for it.

.. list-table::
   :header-rows: 1

   * - Call
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
     - Time
   * - ``-j 1``
     - +174.207 / +258.983 / +303.527
     - +24.484 / +14.210 / +5.904
     - 251 s
   * - ``-j 4``
     - the same
     - the same
     - 95 s
   * - ``-j 4`` under ``env -i`` (empty HOME, ``PATH=/usr/local/bin:/usr/bin:/bin``, the two tool folders)
     - the same
     - the same
     - 100 s
   * - rel-2, ``make``'s recorded run
     - the same
     - the same
     - not rerun
   * - rel-2, release run beside ``make`` and the bank's release run
     - the same
     - the same
     - not rerun
   * - rel-1, by hand with ``--release``
     - +165.7 at SS
     - +5.894 at FF
     - not rerun

All 585 timing items agree word for word across the three runs and rel-2's two reports, and so do shift-mode setup (+6,713.2 ps), the 8,462 timed endpoints, clock latency and skew, port skew and clock slew. The extracted SPEF differs only in its date line. ``-j`` sets how many sessions run side by side, and each timing session runs with one thread. One run had another level's build beside it at a load of about 5. ``--record`` and ``--release`` change what is judged, not what is computed, and the command refuses them together (exit 2) without touching its output folder.

What the run reads
------------------

The timing check reads ``build/btb_hist/6_final.odb`` once, in its first two seconds, and copies it into its own folder, from which it extracts the parasitics afresh with the kit's rules. It reads the level's two constraint files, the kit's Liberty, the SRAMs' views and the configuration files, and not the flow's own parasitics. At commit 864a50b, no recipe writes ``build/btb_hist/6_final.odb`` after the final stage: B0's ECO writes only under ``build/btb_hist/b0``, the top's ECO and the hand-off read the partition's files, and the final stage writes its database under a temporary name and renames it into place last. A run beside ``make`` therefore never sees a half-written database.

Conclusion
----------

The command's figures are a function of the database. rel-1's +165.7 ps, with its hold and power also a little off (+5.894 ps at FF against +5.904, 28.064 mW against 28.068), came from a different, complete database built by that run's own ``make``, which was not kept, and why it differed was not found. Records now come from ``make``'s own call alone: ``--record`` appears only in make's rules (``flow/signoff.mk`` and, for the 1 GHz grade, ``flow/1ghz/rules.mk``), and the grade's release runs are started by make too.
