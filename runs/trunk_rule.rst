Clock trunk rule: double spacing instead of double width
========================================================

The trunks (the clock nets that drive only tree buffers, 111 nets) first got a
rule of double width and double spacing. The router drew 4,443 um of it, on
106 of those nets, as a taper of least width and least spacing, so the rule
held almost nothing.

The kit's width tables allow only the least width or about five times it on
every signal layer (M4: 0.024, 0.12, 0.216 um; M6 and M7: 0.032, 0.16 um), so a
width of twice the least is illegal there. We took the rule down to double
spacing at least width.

===========================  ======================  ==================
Rule                         width x2, spacing x2    spacing x2
===========================  ======================  ==================
Rule wire drawn as taper     4,509 um                19 um
Router violations            0                       0
Global route setup WNS       +126.0 ps               +102.6 ps
===========================  ======================  ==================

Sign-off's routing check then passed, with the note that nets with a
non-default rule were held to the LEF's spacing.
