Global route gate: the AXI4-Lite readies
========================================

With the RTL at a90a81f the AXI4-Lite readies are cleared straight from the
core-domain reset register, and the global route stage missed setup by 36 ps,
below the 25 ps (2% of the period) that detailed routing waits for:

.. code-block:: text

   Startpoint: config_reset$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: axi_wready (output port clocked by axi_clk)
     46.5 1606.1 ^ config_reset$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     25.5 1631.6 ^ _37654_/Y (AND3x1_ASAP7_75t_SL)
     19.0 1650.5 ^ port_buffer3252/Y (BUFx6f_ASAP7_75t_SL)
   -1125.0 1614.7   output external delay

The three endpoints are ``axi_awready``, ``axi_wready`` and ``axi_arready``.
A ``clk`` register that drives an ``axi_clk`` output is launched at the ``clk``
edge half an AXI period before the capture, so it has 1,250 - 1,125 = 125 ps
for its clock-to-output, logic, the port buffer, the uncertainty and the skew
between the trees. That is too little for any layout, and the same path also
misses hold by 6 ps after routing, because the budget's minimum output delay
is 0 against the ``axi_clk`` mean. The fix belongs in the RTL: the readies
must come from an ``axi_clk`` register, as the plan's AXI4-Lite budget
assumes.

To get a whole sign-off run on this RTL, the detailed route was started with
``ROUTE_SETUP_FLOOR=-50``. All other endpoints met timing.

=============================  ===============  ===============  ===============
Stage                          Setup WNS        Setup TNS        Hold WNS
=============================  ===============  ===============  ===============
Placement                      -5.2 ps          -15.0 ps         (not repaired)
Clock tree                     -30.8 ps         -92.0 ps         +5.3 ps
Global route                   -36.3 ps         -109.0 ps        +8.8 ps
Final, extracted               -12.2 ps         -36.0 ps         -6.2 ps
=============================  ===============  ===============  ===============

The repair after detailed routing added hold buffers elsewhere but could do
nothing for these three, since setup and hold pull the same path both ways.
