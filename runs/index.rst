====
Runs
====

Every run that decided something is listed here, failed ones too, with a
record of its own. Slack is at the SS corner (0.63 V, 100 C) in the
functional mode, with ideal clocks before the clock tree, 5% OCV and the
specification's uncertainty. Overflow is the global-route estimate that the
placement report runs. Area is standard-cell area without taps. Runs r01 to
r03 were made at ``SB_DEPTH`` 32 before the depth was chosen, r04 at 24.

====  ======================================  ==========  ========  ========  ======  ========  ======  ==========  =========  ===========
Run   Purpose                                 Stage       WNS (ps)  TNS (ps)  Hold    Overflow  DRC     Area (um2)  Cells      Instances
====  ======================================  ==========  ========  ========  ======  ========  ======  ==========  =========  ===========
r01   first placement, no channel regions     placement   +161.9    0         n/r     0         n/r     n/r         51,295     n/r
r02   channel regions kept through DPL        failed DPL  n/r       n/r       n/r     n/r       n/r     n/r         n/r        n/r
r03   regions for global placement only       placement   +167.4    0         n/r     unknown   n/r     7,326 (1)   52,652     59,262
r04   ``SB_DEPTH`` 24                         placement   +148.6    0         n/r     0         n/r     7,032 (1)   49,672     55,623
r05   clock tree and global route on r04      GRT (2)     -209 (3)  n/r       -81     0         n/r     n/r         67,050     73,001
r06   clock gates moved to their registers    placement   -51.5     -672.8    n/r     0         n/r     n/r         49,749     n/r
r07   ``rsp_ready`` kept out of gate enables  placement   +146.6    0         n/r     n/r       n/r     n/r         50,957     56,908
r08   chains stitched by clock leaf on r07    GRT (4)     -0.2 (3)  n/r       +3.4    19,018    n/r     n/r         n/r        n/r
r09   channel groups; first full pass         sign-off    +12.8     0         -31.5   0         0       9,143       60,499     66,450
r10   reset bounds, clock routes M4 to M7     sign-off    +15.5     0         -30.0   0         0       9,082       59,537     65,488
r11   grid, lanes, tree, scan order, DR-17    sign-off    -34.0     -61.2     -105.2  0         0       9,680       63,611     69,562
r12   tree judged on global route             sign-off    -27.0     -102.3    -17.7   0         0       9,996       67,385     73,336
r13   repair stage with port step on r12      sign-off    -3.6      -3.6      -4.8    n/r       21,640  10,042      67,842     73,793
r14   repair stage, full route, Vt swaps      sign-off    +1.6      0         -44.6   n/r       21,512  10,060      68,014     73,965
r15   changed nets routed, patches kept       sign-off    +12.1     0         -4.7    n/r       0       10,060      68,014     73,965
r16   hold round on r15: SIGNOFF PASS         sign-off    +12.1     0         +5.2    n/r       0       10,067      68,086     74,037
r17   clean-clone make signoff: SIGNOFF PASS  sign-off    +12.1     0         +5.2    n/r       0       10,067      68,086     74,037
r18   late change on r16: port skew fails     sign-off    +11.2     0         +5.1    n/r       0       10,110      68,509     74,460
r19   late change, port branch: PASS          sign-off    +11.2     0         +5.0    n/r       0       10,110      68,507     74,458
r20   release run, clean clone: PASS          sign-off    +11.2     0         +5.0    n/r       0       10,110      68,507     74,458
r21   release 1.0 flow rebuilt, breakdown     sign-off    +12.1     0         +5.2    n/r       0       10,067      68,086     74,037
r22   recovery screens s1 to s6, s6 shown     GRT         +3.1      n/r       +5.8    n/r       n/r     n/r         58,440     n/r
r23   recovery flow's block: slew fails       sign-off    +1.6      0         +6.5    n/r       0       9,317       58,560     64,511
r24   slew split on r23's hold round: PASS    sign-off    +1.6      0         +6.5    n/r       0       9,318       58,561     64,512
r25   new layout of the mended RTL: fails     sign-off    +12.5     0         +6.7    0         0       9,800       63,133     n/r
r26   shift bound; late change on r25: open   sign-off    +11.3     0         +5.3    n/r       0       9,803       63,162     n/r
r27   idle hold buffers out: PASS both        sign-off    +9.2      0         +5.1    n/r       0       9,742       62,566     n/r
r28   late change of the signed block: PASS   sign-off    +1.4      0         +5.2    n/r       0       9,743       62,578     n/r
====  ======================================  ==========  ========  ========  ======  ========  ======  ==========  =========  ===========

n/r: not reached or not recorded in that run. (1) at the synthesized netlist,
the figure that sizes the core. (2) stopped in hold repair at global route.
(3) propagated clocks, slow corner, placement parasitics; hold at the fast
corner. r05 and r06 share one record, "r05: first clock tree and global route".
(4) stopped in global route, still overflowing after 15 extra iterations. From
r09 on, the figures are sign-off's on the routed database: setup at SS, hold
at the worst corner (FF), DRC markers judged by sign-off, and cell area and
counts of the final netlist without taps and fillers. r11 and r12 were
finished without the repair on the routed database; r13 is that repair on
r12's routed database, and its DRC figure is sign-off's deck on the
repair's own detailed route. r17 is one ``make signoff`` from a clean clone,
and reproduces r16. r18 is the late grid and clock-tree change on r16's final
database, judged with signoff/rgr_eco.toml; r19 is the same change with the
clock-pin slew step's buffer for port registers beside its net's driver.
r20 is ``make release`` from a clean clone of ce83b2b, in two parts in one
clone; it rebuilt r17's block and r19's final database byte for byte.
r21 is release 1.0's flow built again and signed off at the limits of
release 1.1, which count power and IR drop in the virus test's full-load
window; the late change was not run. r22 screens the recovery changes at the
tree stage and at global route only, and its row gives screen s6. r23 is the
recovery flow's block to GDS, from s6's global route, in three starts of its
repair stage; its sign-off passed both goals and failed on three pins over
the slew limit. r24 reruns r23 from its hold round with the slew split; its
row gives the block, whose sign-off failed only the record check against
release 1.0's figures before runs/signoff.csv was renewed from it, and
passed after the renewal (SIGNOFF PASS); its late change did not finish.
r25 is the new layout of the mended RTL (BIST stop, ``segment_lost``,
``scan_en`` free in the shift mode) from synthesis; its row gives the
block's sign-off (functional setup at SS), which failed on the shift mode's
``scan_en`` paths to ``ring_clk`` flops (a constraint cause), the shift-mode
reset crossings, the cell goal and the record; its late change stopped in
its edit.
r26 signs off r25's block again under the mended shift constraints (SIGNOFF
OPEN on the cell goal alone) and runs its late change; its row gives the late
change's sign-off after the late SDC step (SIGNOFF OPEN on the cell goal and
the record before its rows were renewed).
r27 runs r25's layout again from its hold round, which now takes out hold
buffers that routing left idle; the block's sign-off (62,533 placed cells,
setup +12.4 ps, hold +6.7 ps) and the late change's both ended in SIGNOFF
PASS, and the row gives the late change's.
r28 runs the late change from r27's signed-off block (after its slew step),
as ``make signoff`` does, and its row gives that change's sign-off (SIGNOFF
PASS, 30 passed); the block is r27's.

IR drop at placement (estimate, our own analysis with the bump sources):
r04 read 1.63% on VDD and 1.68% on VSS at an estimated 69.0 mW, against the
specification's 2.4%. Sign-off on r09 read 2.65% on VDD and 2.41% on VSS at
114.7 mW, the power of the power-virus run on the routed netlist, and on r10
2.63% on VDD and 2.40% on VSS at 114.6 mW, and on r11, with the register
files' own grid, 1.81% on VDD and 1.80% on VSS at 118.2 mW, and on r12 1.82% on VDD and
1.84% on VSS at 119.8 mW, and on r13 1.82% on VDD and 1.84% on VSS at 119.9 mW, and on r14
1.84% on the worst rail at 120.1 mW, and on r15 1.84% on the worst rail at 119.9 mW, and on r16 and r17 1.82% on VDD and 1.84% on VSS at 120.0 mW, and on r18, r19 and r20 1.82% on VDD and 1.84% on VSS at 119.8 mW. In the full-load window of the virus test, r21 read 1.85% on VDD and
1.87% on VSS at 124.69 mW, r23 and r24 1.83% on VDD and 1.79% on VSS at 120.6 mW, r27's block 1.84% on VDD and 1.80% on VSS at 121.8 mW and r28's late change 1.83% on VDD and 1.80% on VSS at 121.7 mW.

RTL checks
==========

These are ``signoff run signoff/rgr.toml --only lock,design,bench,coverage,mutants``
runs, which CI repeats at every landing.

====  ==============================================  =========  =========  ===============  ===============
Run   Change                                          Bench      Coverage   Mutants (all)    Mutants (ctrl)
====  ==============================================  =========  =========  ===============  ===============
b01   first bench, ``SB_DEPTH`` 32                    12 of 12   pass       26 of 30         18 of 20
b02   better tests for the survivors, depth 24        12 of 12   pass       29 of 30         19 of 20
b03   DR-17: core reset in mid-march sets the bit     12 of 12   pass       29 of 30         19 of 20
b04   ``bist`` run: stop after open messages, before  11 of 12   n/r        n/r              n/r
b05   BIST stop by the decode's parse, segment_lost   12 of 12   pass       29 of 30         19 of 20
====  ==============================================  =========  =========  ===============  ===============

The record "b01 and b02: mutants and the better tests" lists the survivors
and why each is left. The record "b04 and b05: BIST stop at message boundaries,
segment_lost" gives the failing run before the mend and the run after it.
