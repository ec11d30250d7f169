Word-link budget
================

The engine was first closed with ``word_*`` at 500 ps. The top's placement
with the engine model then showed where the word link spends its time, on
the link to the outer west engine:

::

   104.5  104.5 v u_ingress_unit.lane[0][1]_reg/QN (SDFHx1_ASAP7_75t_R)
   ...    375.9 v place19440/Y (BUFx3_ASAP7_75t_L)        lane select, fanout 13
   ...    496.5 ^ _40764_/Y (NOR2x2_ASAP7_75t_L)           word select
   ...    693.1 ^ place17872/Y (BUFx3_ASAP7_75t_L)         four repeaters in the north channel
     9.0  702.1 ^ g_engine[0].u_engine/word_data[4] (gf_engine)
                  155.2   slack (MET)

The top spends 702 ps before the engine's pin, while the engine needs about
60 ps from its pin to its input register. The budget was raised to 700 ps,
which leaves the engine 215 ps, and the plan's section "Engine port budgets"
gives the split. The drain requests reach the engine after 320 ps (budget
350), and the drain data reach the gather register about 380 ps after
leaving the engine (budget 450), so those budgets stand.

.. list-table::
   :header-rows: 1

   * - budget
     - engine setup WNS at placement (ps)
     - worst engine path
   * - ``word_*`` 500 ps
     - +187.0
     - ``input_coef`` to ``product_data``
   * - ``word_*`` 700 ps
     - +132.0
     - ``word_beat[2]`` to ``input_beat[2]_reg``
