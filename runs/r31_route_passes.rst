r31: route stage of 3bb16ca to the end of its full passes
=========================================================

Run r31 ran ``make route`` on r29's global-route database of ``3bb16ca`` at 14 threads, with every earlier stamp holding and nothing else on the machine. The stage ran to its end in 14,696 s and stored the wires of the router's two full passes as ``5_2_route_passes.odb``. Figures are from the stage's log (``5_2_route``).

The hook ahead of the router inserted 11 hold buffers, as in r30, leaving setup at +92.25 ps (SS) and hold at +10.01 ps (FF)::

    route_pre: 11 hold endpoints under 10 ps
    route_pre: 11 hold buffers inserted

============ ========================= ========================= =========================
point        r23 (``54d71e2``)          r30 (``3bb16ca``)          r31 (``3bb16ca``)
============ ========================= ========================= =========================
pass 0       4,584 s, 39,385            5,677 s, 39,491            5,371 s, 39,491
pass 1 30%   31 min, 28,500             49 min, 28,699             38 min, 28,699
pass 1 50%   --                         86 min, 28,699             75 min, 28,699
pass 1       110 min, 5,439             stopped                    146 min, 5,529
peak memory  35.7 GB                    34.8 GB                    36.1 GB
============ ========================= ========================= =========================

The router's own lines::

    Completing 100% with 4883 violations.
    elapsed time = 02:25:37, memory = 32127.71 (MB).
    route: pass 1, 5529 violations

Route-repair rerun on DRT-1231
------------------------------

In r30 the incremental step on pass 0's stored wires stopped with DRT-1231 on seven pins, the same in each trial, and every later router command of that session failed. ``route_steps.tcl`` now marks such a stop in its log, and the Makefile runs ``route-repair`` again, up to six attempts, with the pins of the stopped attempts in ``ROUTE_RIPUP``. The script removes those nets' wires before routing, so that the incremental step routes them from their global-route guides. The loop was tried with a stub of the flow, and the removal on r29's stored pass 0, where it removed the wires of 8 nets for 8 pins; r29's database keeps the guides of all 96,694 routed nets. The router has not yet run the loop.

Not run
-------

- ``route-repair`` on these wires, the ECO stage, finishing, the sign-off command and the views of ``3bb16ca``. The working session had no room left for the repair steps after the stage ended, so the layout figures of this version are still those of global route (r29) and the hook above.
