r19: release 4.1
================

Release 4.1 signs off the 9 ns grade of release 4.0 on the bench cases
written at 9 ns. The layout, RTL, constraints and flow are those of 4.0. The
commits up to the design commit 1e05c9c change the two locked cases
``commit`` and ``resets_rx`` (each now carries the core-period word and
counts ``sync_out`` in 9 ns cycles), empty ``signoff/pending``, and replace
``make bench-period`` with ``make case-period``.

Case-period check
-----------------

``make bench-period`` ran ``commit`` and ``resets_rx`` on cases written at
``design.json``'s period. With the locked cases at 9 ns it only repeated two
runs of sign-off's bench, so it is retired. ``make case-period``
(``tests/case_period/run.sh``) takes its place. It writes every committed
case again with the case generator, at the period the case runs at (its own
core-period word, else ``design.json``'s), and compares the two word for
word. The receive and expected transmit streams must be equal. In the
control stream every ``sync_out`` check and every other word must be equal,
except that a committed wait may be longer than the model's, never shorter.
On the committed cases it passes 12 of 12. ``errors`` has 4 waits of 1,200
ns where the model at 9 ns writes 1,100 ns, settle times after pulse checks,
and its 7 ``sync_out`` checks are equal. The same script then writes
``commit`` and ``resets_rx`` with the generator's default of 10 ns, which
equal release 4.0's files, and the check must fail on them. It does::

    FAIL commit at 9.000 ns (design.json): 4 differences
        word 148: sync_out check 00b20064, the model expects 00bb0064
    FAIL resets_rx at 9.000 ns (design.json): 2 differences
        word 933: wait of 5200 ns, shorter than the model's 5204 ns
        word 936: sync_out check 01f4015e, the model expects 022c0184

Forwarding delay
----------------

``make fwd-delay`` (``tests/fwd_delay/run.sh``, run ``fwd1`` on commit
bc3f379) builds a copy of the bench that prints each judged frame's delay,
the core period it was forwarded at and its gaps. It runs ``cuts`` and
``workload`` on the RTL at 9 and 10 ns. Its bench verdicts and figures equal
sign-off's, and ``runs/fwd1_survey.txt`` holds the tables.

* Every transmit start falls on a ``tx_ref_clk`` edge, so two frames' delays
  differ by whole 16 ns beats plus the receive clock's drift between them
  (0.1 ns per us at 100 ppm). The start flag crosses to ``tx_ref_clk`` up to
  one beat after the core's write, and the first word reaches the core up
  to one core period after it is complete. At one core period the delay
  therefore varies by at most a beat plus a core period.
* ``workload``, port 0 to port 1: at 10 ns the frames lie at 532.381 to
  539.613 ns, and frames 31 and 33 take the earlier beat (523.255 and
  523.551 ns), which gives 16.358 ns. At 9 ns the frames lie at 500.381 to
  507.613 ns, and frames 6, 8 and 17 take the later beat (517.716 to
  520.443 ns). Frame 17 comes 40.6 us after frame 1, which gives 20.062 ns.
  The drift over the run, 7.232 ns, is the same at both periods.
* ``cuts``, port 0 to port 1, delay segment 0: the case sets the core clock
  to 14 ns for a receive-buffer overflow, then to a fixed 10,000 ps, before
  frames 18 and 19. At 9 ns the segment holds 8 frames forwarded at 9 ns
  (509.265 to 512.337 ns, 3.072 ns) and frames 18 and 19 forwarded at 10 ns
  (523.638 and 539.423 ns), 30.158 ns in all. At 10 ns the same segment
  spreads by 18.513 ns (one beat plus 2.513 ns). The same frames leave 16
  or 32 ns later at 10 ns than at 9 ns.

The ``cuts`` figure is the case's, not the chip's: it is listed as a
weakness of the locked case (design review U1, testbench Limits). The RTL
does not change.

Clean sign-off
--------------

A clone of commit 1e05c9c beside the project folder, with ``build/`` a link
to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record``. It took
4,030 s and ended with exit 0, against 2,440 s for ``full11``, whose
mutant draw stopped at the first failing run. The flow rebuilt the chip from synthesis to the
filled GDS. Its final DEF has sha256 a5f0be96b87e6ef4e82975bec4d8071df9d83a407cee445eb1a50a913dbfa63a,
the hash that r18 records, by its first eight digits, for ``full10`` and
``full11``. The 17 recorded figures left ``runs/signoff.csv`` unchanged, so
they equal ``full11``'s. The equivalence proof found no difference, 16 of 16
chains shifted and the cut chain failed, the pad check passed 23 items and
failed each of its four damaged copies, the floorplan check passed 12 of 12
and the case-period check 12 of 12. The sign-off run ``full12`` ended::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        19 of 19 items passed, 290 s
    PASS  coverage     3 of 3 items passed, 1247 s
    PASS  gatesim      24 of 24 items passed, 2979 s
    PASS  mutants      2 of 2 items passed, 3228 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 172 s
    SIGNOFF PASS gaspeite_esc: 30 passed; not applicable: frozen, rebuilt, levels, record

Coverage is 99.726% of lines (1,093 of 1,096) and 99.501% of branches (399 of
401). The mutant draw caught 30 of 30 (2 more proved equivalent) and 19 of 20
control mutants. The survivor is the parser's end-word term at
``rtl/esc_parser.v:213``, a listed testbench limit. All eight faults fail
the bench, ``sync_read_not_reset`` in ``resets_rx`` and the other seven in
``errors``.

The release run on that build, ``release11`` (``signoff run
signoff/gaspeite_esc.toml --release``), took 3,620 s and ended in SIGNOFF
PASS. Its record check passed 19 of 19 items, every figure within its
tolerance of those ``full12`` recorded, and every other check judged as in
``full12``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gaspeite_esc: 31 passed; not applicable: frozen, rebuilt, levels

A clone of commit 63c48f8 ran ``.ci/run`` with an empty ``HOME``: 8 of 8
steps passed in 712 s, of which the function checks of sign-off, mutants
included, took 355 s. ``signoff lock`` passed in the project folder.

The pad list and bank table were written again on this build and differ from
4.0's only in the line that names the build. ``make clock-report`` and
``make port-report`` gave the tables of the integration notes unchanged.
``signoff/reports/full12_excerpt.txt`` and ``release11_excerpt.txt`` have
both runs.

Before and after
----------------

=====================================  ===========================  ===========================
figure                                 4.0 (``full11``)             4.1 (``full12``)
=====================================  ===========================  ===========================
verdict, ``make signoff``              SIGNOFF OPEN                 SIGNOFF PASS
checks passed                          24; open: bench, gatesim,    30
                                       coverage, mutants, faults
release run                            SIGNOFF FAIL, ``release10``  SIGNOFF PASS, ``release11``
bench runs                             17 of 19                     19 of 19
gate-level items                       20 of 24                     24 of 24
faults caught                          7 of 8                       8 of 8
mutants, all / control                 not run                      30 of 30 / 19 of 20
coverage, lines / branches             not run                      99.726% / 99.501%
``signoff/pending`` rows               7                            0
final DEF, sha256                      a5f0be96...                  a5f0be96... (equal)
fwd delay, ``workload``, ns            20.062                       20.062 (10 ns: 16.358,
                                                                    ``full9``)
fwd delay, largest (``cuts``), ns      30.158                       30.158 (10 ns: 18.513,
                                                                    ``fwd1``)
fwd delay, ``cuts`` at 9 ns alone, ns  not measured                 3.072 (``fwd1``)
setup / hold, func, ns                 +0.018 / +0.106              +0.018 / +0.106
power / clock power, mW                98.17 / 8.63                 98.17 / 8.63
=====================================  ===========================  ===========================

Not run
-------

The kit's extra DRC rules, which hold the pad rules, are not run at
sign-off, as in every release. The layout was not changed, so no candidate
or second seed was run. Findings T1, T5 and T6 and the hold-buffer count stay
open (README, Status).
