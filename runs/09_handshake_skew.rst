.. ============================================================================
.. 09_handshake_skew.rst  Skew of the register handshake buses
.. ============================================================================

=======================================
Register handshake skew (runs 15 to 17)
=======================================

1 Failure
=========

The partition's register crossing carries a request from core_clk to
host_clk and an answer back, each as a toggle with held fields. The
crossing skew check treats the toggle and its fields as one bus, and holds
the bits of every bus between the domains to the specification's 150 ps of
skew. On the routed partition of run 15 both buses failed::

    build/measure/crossing_skew_mhfe_host.txt: 52 figures, 2 failures
      FAIL bus u_regs.request_toggle: skew 190.7 ps over 150.0 ps
      FAIL bus u_regs.answer_toggle: skew 343.6 ps over 150.0 ps

The fields had only the 700 ps bound of every crossing path, which leaves
their delays free to differ from the toggle's by far more than 150 ps.

2 Fix
=====

The functional constraints bound the fields' paths to 250 ps, from the
request registers (``u_regs.request_write``, ``request_word``,
``request_wdata``) to host_clk and from the answer registers
(``u_regs.answer_rdata``, ``answer_error``) to core_clk. The fields are
read two synchronizer stages after their toggle, so the bound costs no
function, and the written reason in the constraints gives the skew limit as
its cause. The top's register port crossing in ``cfg_regs`` got the same
bound in the same change.

3 Result
========

The skew of both buses before and after is given below, from the crossing
skew check on the extracted partition at SS.

=============================  ====  ================  ================
Bus                            Bits  Run 15 skew (ps)  Run 17 skew (ps)
=============================  ====  ================  ================
``u_regs.request_toggle``      44    190.7             34.5
``u_regs.answer_toggle``       34    343.6             65.9
=============================  ====  ================  ================

In run 17 the request bus spans 125.8 to 159.2 ps and the answer bus 127.6 to
185.2 ps. The tightest of the bounded paths has 60.8 ps left of its 250 ps,
from ``u_regs.request_wdata[12]`` to ``u_regs.write_value[12]``. The other 11
of the 13 buses between the domains passed in both runs, the widest being
the transmit FIFO's freed pointer at 57.2 ps in run 17.

4 Not checked
=============

The top's handshake buses have not been measured, since the top has no
routed layout with the partition's final netlist yet.
