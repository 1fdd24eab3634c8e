==========================================================
Run 09: second sign-off and the output port buffers
==========================================================

.. ---------------------------------------------------------------------------
.. 09_signoff_port_buffers.rst : loops through buffered output ports
.. ---------------------------------------------------------------------------

1. Run
======

The layout of run 08 was signed off in 15 minutes. The fixes of run 06 held:
crossings, electrical and the static drop passed. Three checks failed on the
netlist, and the bench failed on gates.

.. code-block:: text

    PASS  ir          2 of 2 items passed
    PASS  electrical  13 of 13 items passed
    PASS  crossings   8 of 8 items passed
    FAIL  structure   fail drivers: 3 nets with drivers that can fight not listed under
                        [[allow]] what = "drivers": m_axis_tlast, m_axis_tvalid, s_axis_tready
    FAIL  equiv       fail loops: only in the final netlist: the loop through m_axis_tlast, ...
    FAIL  rtl         fail outputs: 3 of 140 outputs differ from the RTL
    FAIL  gatesim     fail synth/test=resets,seed=3: fails from seed1, seed2, seed3, ones:
                        BENCH ERROR at 92208000 ps: unexpected m_axis beat 0 ...2802580003
    ERROR mutants     with no mutant on, run test=resets,seed=3 does not pass on the RTL
                        as Yosys reads it

2. Diagnosis and fix
====================

The three outputs are read inside the block as well. The port buffer had been
put in by moving the port to a new net, so the old net, which keeps the
port's name, was written into the netlist as the port itself, driven both by
the logic and, through the buffer, by itself. The port now keeps its net and
the logic moves to a new one, which the buffer separates from the port.

The failing reset run fails the same way on the synthesized netlist and on
the RTL as Yosys reads it, and passed on the netlist of run 06. It follows
the change of the ring registers, not the layout, and is left to the RTL and
its testbench.

3. Results
==========

The table compares the layouts before and after the fix.

=============================== ============ ============
 figure                          before       after
=============================== ============ ============
 setup WNS at SS, routed (ps)    +11.8        +13.5
 hold WNS at FF, routed (ps)     +6.3         +5.2
 sign-off setup slack, SS (ps)   +18.6        +20.3
 sign-off hold slack, FF (ps)    +5.4         +6.7
 checks failed                   5            1 (run 10)
=============================== ============ ============
