===========================================================
b04 and b05: BIST stop at message boundaries, segment_lost
===========================================================

The testbench's ``bist`` run now requests BIST right after a get header, a
fence header and a stray beat (no ``req_first``), each sent without
``req_last``, and sends a put 300 cycles after each request, which must wait
for the end of BIST and then read back with its own data. It also sweeps a
16-cycle core reset in single cycles across the end of a BIST on an idle
block, and sweeps ``STATUS`` reads across the end of a BIST that waited for
a held response. All runs below are
``signoff run signoff/rgr.toml --only design,bench`` in the working checkout
on 28 December, each with its own ``--out``.

b04: the new bench on the RTL before the mend (commit 373c8c5)
==============================================================

The bench check failed, 11 of 12 runs passing::

    fail run/test=bist: BENCH FAIL bist: a put header was accepted 301 cycles
    after the BIST request, inside the march (clk cycle 16861, 18733327 ns)

Diagnosis: the ingress found the end of a message from ``req_last`` alone
(``message_open_next = accept ? ~req_last : message_open``), while its decode
ends a get or fence header and a stray beat as whole messages. After a get
header without ``req_last`` the port held the message open, so the stop that
BIST asks for never came, and the put was taken during the march.

A second cause sat in the BIST result: ``segment_lost`` was set from a
registered pulse one edge after ``bist_done``. To see that the bench catches
it on its own, a scratch copy of the tree with only the ingress mended (the
BIST controller, the registers and their wiring as in 373c8c5) was run, with
its own ``--out``, and removed afterwards::

    fail run/test=bist: BENCH FAIL bist: STATUS 00000010 after a core reset 0
    cycles from the end of BIST, expected 18 (clk cycle 48559, 53948700 ns)

b05: the mend (commit 54c1bd3)
==============================

The port now counts messages by the decode's parse: a put ends after the data
beats that its length gives, a get or fence header and a stray beat end at
once, and a reserved-opcode message ends at ``req_last``. The BIST controller
gives ``bist_ending`` in the last cycle of a run, and ``segment_lost`` is set
at the same edge as ``bist_done``; a core reset at that edge still sees
``bist_running``.

``make bench`` (lock, design, bench, coverage, mutants) then passed:

==========================  ============  ==========================
Figure                      b03           b05
==========================  ============  ==========================
bench runs                  12 of 12      12 of 12
coverage, lines / branches  pass          99.70% / 99.77%
mutants, all                29 of 30      29 of 30
mutants, control            19 of 20      19 of 20
stream                      28.8 GB/s     28.8 GB/s
first-beat latency          12 cycles     12 cycles
virus: request, response,   99.7, 99.8,   99.7, 99.8, 43.6%
bank busy                   43.6%
==========================  ============  ==========================

The two survivors are those of b02 (record "b01 and b02: mutants and the
better tests"): ``test_active`` stuck at 1 in a bank wrapper's read compare,
and the ring result's clock-gate enable inverted. The bench check took 40 s
of wall time in b04 (where the ``bist`` run stopped early), and 43 s and 49 s
in the two runs after the mend.
