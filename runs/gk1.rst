==================================================================
gk1: no slew buffers kept from timing-driven placement (not taken)
==================================================================

Run ``hold_cause`` found that the largest group of instances added after synthesis is not the hold buffers but the 10,837 slew buffers (``place*``) that the timing-driven global placer inserts.
Its first timing-driven pass repairs slew at 63% overflow, before the cells are spread, and the flow keeps what it inserts there (``keep resizer changes at: 1``).
Run ``gk1`` asked whether those buffers are an artefact of the early pass: it set ``GPL_KEEP_OVERFLOW = 0``, so that the placer's repairs only weight nets, and the repair after placement buffers the spread design.
It ran synthesis, floorplan and placement of commit ``53eff67`` (the RTL with the packed arrays and lane labels) on three threads.

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
   [INFO GPL-0101]    Iter: 240, overflow: 0.635, keep resizer changes at: 0, HPWL: 271016192
   [INFO RSZ-0038] Inserted 10819 buffers in 2625 nets.
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: true.
   [INFO GPL-0101]    Iter: 450, overflow: 0.194, keep resizer changes at: 0, HPWL: 283772409
   [INFO RSZ-0034] Found 3447 slew violations.
   [INFO RSZ-0038] Inserted 14862 buffers in 3399 nets.

The spread placement needs more slew buffers, not fewer, and the repair after placement then inserted 14,842 of them in 3,393 nets, against 961 in 481 nets after ``head1``'s placement, which kept the placer's.

============================ ============= ==============
placed database              ``head1``     ``gk1``
============================ ============= ==============
RTL                          c4afd3a       53eff67
synthesized cells            63,895        63,255
instances after placement    73,313        75,785
============================ ============= ==============

Instances are counted with a short read-only script that sets fill, tap and decap cells aside, as ``scripts/check_final.tcl`` does.
The slew buffers answer a real need of the 80 ps limit on the aged library, so the setting is not taken.
Slack at placement was not compared, and the run went no further than placement.
