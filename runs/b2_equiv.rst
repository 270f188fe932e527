B2 routed netlist against the B2 RTL
====================================

The equivalence proof of B2's routed netlist gave no answer in releases 1.1
and 1.2 (INCONCLUSIVE, exit 2), while the same job proved A0's, B1's and
1g's routed netlists. We found the cause in the proof job and fixed it
there. The equivalence tool's own lines for each run are in
``tools/README.rst``, section B2 proof.

The runs read copies of the project's B2, B1, A0 and 1g builds at
6f3d1bd, whose routed netlists have the SHA-256 39c4b51b (B2), cf693237
(B1), 66125db6 (A0) and 935f0a16 (1g). The first B2 run read a byte-equal
copy of B2's netlist from the clean clone of ``signoff_13.rst``, the layout
that release 1.2 recorded. Every run used four threads.

Cause
-----

The equivalence tool pairs the registers of a netlist with those of the
RTL through the stages that synthesis records, and these know each
register by the instance name that synthesis gave it. B1's patch added its
flops as new cells under those names, and B2 keeps them. B2's new register,
``CTRL.DOUBLE_HIT_OFF``, was mapped onto a spare flop, and the routed
netlist keeps the spare's name (``spare_05_ff_1``). The tool therefore had
no partner for that register, and the last step from synthesis to the
netlist did not close within its budget. Pairing by behaviour alone then
left 2,225 registers without partner and 1,165 compare points open, and
the run gave up after 16.5 minutes.

Before changing the job we checked that the ECO builds the bit as the RTL
does. We traced the spare flop's pins and its data cone in the routed
netlist:

===========  ==============================================================
Pin          Connection in B2's routed netlist
===========  ==============================================================
CLK          leaf ``clknet_leaf_152_clk``, buffers only from ``clk``, the
             RTL register's clock, with no clock gate
D            holds the flop's own value unless ``CTRL`` is written or the
             register reset is set, and then takes ``write_data[2]`` with
             ``u_config.register_reset`` clearing it, as the synchronous
             reset of the RTL does
QN           complement of the stored bit, as the ``QN`` of the register
             that synthesis made, read by the drop gate and the ``CTRL``
             read data
SE, SI       ``scan_en`` tree, scan data from ``u_lookup.u_tlb4k_way1.hit``
             and on to ``u_lookup.u_tlb4k_way0.hit``
===========  ==============================================================

So the bit is clocked, reset and loaded as in the RTL, and we found no
fault in B2. The other 36 spare flops have their data tied low and drive
only the next scan input, directly or through a hold or slew buffer. B1's
netlist holds the same 37 spare flops, all unused, and is proved, so they
are not the cause. With ``scan_en`` held at 0 nothing reads them.

Fix
---

The proof job takes the spare mapping (``build/b2/patch.txt``) and, in its
own copy of the netlist, gives each spare flop of the mapping the instance
name of the register that it holds (02eb0de). ``make b2-equiv`` passes the
mapping (02372db). The copy differs from the routed netlist in that name
alone, besides the scan outputs, which the job already turned into inner
wires. No setting of the job changed. Each setting that lets something off
now carries its reason in the job:

- any power-up of the netlist has to act as some power-up of the RTL,
  because most data registers have no reset,
- the reference is read with its word-level cells,
- ``scan_en`` is held at 0, and the scan shift simulation covers the
  chains,
- the pulse guard is off because it takes one clock, and the crossings
  between ``clk`` and ``axi_clk`` are left to the sign-off crossing check.

The name guides the tool but proves nothing. Registers stay free, and the
tool checks its own certificate. Two bad inputs were run to show that the
name does not make a wrong netlist pass.

Results
-------

================================================  ===========================  ========  ======================
Netlist                                           Job                          Time      Verdict
================================================  ===========================  ========  ======================
B2 routed                                         6f3d1bd                      16:32     INCONCLUSIVE (exit 2)
B2 routed                                         02eb0de with the mapping     0:30      EQUIVALENT
B1 routed                                         02eb0de                      0:27      EQUIVALENT
A0 routed                                         02eb0de                      0:27      EQUIVALENT
1g routed                                         02eb0de                      0:29      EQUIVALENT
B2 routed, register reset cut from the new bit    02eb0de with the mapping     3:38      NOT EQUIVALENT
B2 routed, mapping names an unused spare flop     02eb0de, wrong mapping       16:27     INCONCLUSIVE (exit 2)
================================================  ===========================  ========  ======================

Times are minutes and seconds of wall time. The first bad input ties the
register reset input of the bit's data cone (``spare_02_aoi21_1`` pin
``A1``) high, so the reset no longer clears the bit. The tool found the
difference at ``axi_rdata[2]``, the read-back of ``CTRL`` bit 2, after 692
cycles. The second leaves the netlist as it is and names
``spare_27_ff_2``, an unused spare flop on the same clock leaf, as the
register. The tool then ends as it did without the name, with no answer.

``make b2-equiv`` and ``make b1-equiv`` at four threads, on copies of the
B2 and B1 layouts in another build folder, ran the fixed job in 36 s and
37 s, and both ended EQUIVALENT.

Not run
-------

- The proof with the reset named, which release 1.1 had tried on the
  earlier layout.
- The job on A0's synthesized and placed netlists, which call it without
  a spare mapping and so get the same copy and settings as before.
- A sign-off run in this record. ``signoff/pending`` lost its B2
  equivalence row once this proof passed, and B2 was signed off again in
  ``signoff_14.rst`` and ``signoff_15.rst``.

On main
-------

The commits named above belong to a first history of this work that was
not kept (``runs/README.rst``, Commits that were not kept). On main, the
clean clone of e71f7f3 that ``signoff_15.rst`` built gave B2's routed
netlist the same SHA-256 (39c4b51b), and ``make b2-equiv THREADS=4`` in
that clone ended in 14 s:

.. code-block:: text

   spare flop spare_05_ff_1 named u_config.u_regs.double_hit_off$_DFFE_PP_
   Verdict: EQUIVALENT (exit 0)

The bad inputs and the other levels' proofs were not run again on main;
A0's and 1g's routed netlists are proved inside ``make signoff``.
