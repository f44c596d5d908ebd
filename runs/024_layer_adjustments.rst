Run 024: higher global-route layer adjustments, stopped at global route
=======================================================================

Detailed routing took 94 minutes at seven threads in run 023, and the flow gives the global router 35% less of Metal2, 25% less of Metal3 and 10% less of Metal4 and Metal5 than their tracks. Adjustments of 0.65, 0.5 and 0.15 are known to halve detailed routing on this kit, because fewer wires crowd Metal2. Global route ran with them on run 021's tree (``c5``) at three threads, with placement left as it was, since placement reads the same settings.

::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [INFO GRT-0102] Start extra iteration 63/100

The router was still removing overflow after 63 of its 100 extra iterations and 85 minutes, where run 021's global route with the flow's adjustments had finished with no overflow in about 60 minutes, repair included. It was stopped to free the cores. The placement was spread for the flow's adjustments, so the higher ones leave too little room in the channels. Trying them needs placement with the same settings, which has not been run. The flow is unchanged.
