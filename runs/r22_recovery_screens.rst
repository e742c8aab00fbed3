===================================================================
r22: recovery screens at the tree stage and at global route
===================================================================

r22 screens the causes of the spare cells that r21 counted, one change at a
time, on r21's placement. Each screen ran the tree stage and global route in
a worktree of its own with its own build folder, at four threads, beside r21
on 27 December from 13:14 to 15:28 UTC. s3 and s6 placed again, since their
change sits in the placement stage. A screen accepts nothing (Power and area
recovery in the specification): the changes are judged on the first full
run of the changed flow. Placed cells were counted on each database without
taps, fill and macros, which gives r21's 67,385 at global route, as
``make breakdown`` does. Clock figures are the tree stage's own report on the
placement estimate.

==  ==========================================================  ===============
Id  Change on top of release 1.0                                Class
==  ==========================================================  ===============
s1  the kit's delay cells for hold repair alone; the flow's      hold buffers
    dont-use list in the repair stage, hold round and late
    change
s2  s1 and the tree builder's level balance                     leaf balance
s3  s1 and the buffers of the wire-length bound removed where    wire buffers
    their output keeps 400 ps of setup slack
s4  s1 and a buffer ahead of each subtree whose every leaf is    leaf balance
    early
s5  s1 and the balance floor from the leaf that only 1% of the   leaf balance
    flops follow
s6  s1, s3 and s5                                               all three
==  ==========================================================  ===============

Tree stage
==========

=====  ========  ======  =========  =======  ==========  ===========
Build  Placed    Hold    Balance    Wire     Skew at FF  Setup, hold
=====  ========  ======  =========  =======  ==========  ===========
r21    64,215    7,078   862        3,832    94.1        +4.8, +13.5
s1     60,108    2,971   862        3,832    94.1        +3.4, +14.6
s3     57,048    2,651   763        1,192    85.2        -0.5, +7.9
s4     60,003    2,969   765        3,832    87.5        n/r
s5     59,888    3,301   333        3,832    94.2        +4.7, +11.8
s6     n/r       3,101   204        n/r      98.8        n/r
=====  ========  ======  =========  =======  ==========  ===========

Skew is the spread of the flops' clock arrival in ps. Slack is the tree
stage's own report in ps (setup at SS, hold at FF, placement estimate). s2
built exactly the tree of s1 (862 balance buffers, leaves from 467.1 to
577.1 ps at SS, the same buffers in every net of the builder's log) and was
stopped in its hold repair. s4 and s6 were not counted at the tree stage, s4
was not taken to global route.

The hold buffers of s1 are HB4xp67, the resizer's choice by delay per area.
Those of r21 are BUFx2 at the tree stage and at global route. A
``load_design`` session, as the repair stage and the hold round open, picked
HB4xp67 with the platform's dont-use list in force elsewhere in the flow,
and BUFx2 once ``set_dont_use`` had been given the list (a test session on
r21's placement: 120 HB4xp67 before, 362 BUFx2 after).

Of the paths that s1 repaired at the tree stage (3,600 chain ends, by the
worst hold path through each), 1,486 launched and captured within 20 ps of
each other, 218 with 20 to 40 ps between them and 203 with more, 685 were
SRAM inputs with the bank clock earlier than the launch, and 1,003 started
at an input port or had no register clock at one end.

Global route
============

=====  ========  ======  =======  =========  ==========  ================
Build  Placed    Hold    Wire     Balance    Slew        Setup, hold
=====  ========  ======  =======  =========  ==========  ================
r21    67,385    9,771   4,248    862        0           +1.0, -8.1 (6)
s1     61,567    3,922   4,264    862        4           +0.1, -7.7 (4)
s3     58,750    3,299   2,163    763        38          +2.6, -24.9 (91)
s5     60,715    3,694   4,188    333        3           -0.0, +7.0
s6     58,440    3,675   2,065    204        5           +3.1, +5.8
=====  ========  ======  =======  =========  ==========  ================

Slew counts the pins over the 320 ps limit on the global-route estimate
after the repair there, and the count of hold endpoints is in brackets.
Global route inserted 2,693 hold buffers in r21, 951 in s1, 648 in s3,
393 in s5 and 574 in s6.

What we read from it
====================

- Delay cells for hold take 5,818 cells off at global route (s1), and the
  tree stage's hold buffers fall from 7,078 to 2,971.
- The balance floor from the 1% leaf (s5) takes 529 clock buffers off for
  330 more hold buffers at the tree stage, with the same skew at FF.
- Removing the slack-rich buffers of the wire-length bound (s3) takes about
  2,100 wire buffers off, but with the weak delay cells on the longer nets 38
  pins were over the slew limit at global route. Together with s5 (s6) there
  were 5.
- s6 places 58,440 cells at global route against r21's 67,385, and it is
  the flow that the next full run takes. Its power, slew and hold on the
  routed database are not known yet.

Picture
=======

s6's placement, with the lane buffers of the slack-rich nets taken out
(``scripts/place_picture.tcl`` on its placed database).

.. image:: pictures/r22_s6_place.png
   :width: 100%

Not run: the repair stage, hold round and sign-off of any screen, s4 and s2
at global route, and the placement report of s6, whose congestion estimate
was stopped in its 34th extra iteration (the global-route stage of s6 itself
ended with no overflow after 15 extra iterations, r21's after 10).
