Stock clock tree on the stripe
==============================

Run 4 took the placed stripe of run 2 through the flow's stock clock tree
step, with no hooks, to see what the routing stage will have to handle. It
failed in hold repair:

.. code-block:: text

   final |     405 |    3025 |            0 |    +2.4% | -296.963 | -34081.395 | u_write_queue.in_data[2]$_DFF_P_/D
   [WARNING RSZ-0066] Unable to repair all hold violations.
   [INFO RSZ-0032] Inserted 3025 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst hold paths end at the stripe's input registers
(``u_write_queue.in_data``) and start at input ports. Their input delays
still count from the ideal clock, while the registers now see about 300 ps of
tree latency, so every input path looked about 300 ps short of hold.

The fix is in the constraints, not in more buffers: the port budgets count
from the mean clock arrival at the registers (``at_mean_arrival``), so the
constraints must be read again once the tree is built, before timing repair.
The clock tree stage therefore skips the stock repair and, in its own hook,
marks the tree as built, reads the constraints again, repairs timing and
legalises. The same hook takes the bank clock pins off the net before the tree
and hangs them on register leaves afterwards. This is work of the next stage
and is not in this landing.
