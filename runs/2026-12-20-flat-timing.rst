Flat timing across both levels
==============================

We timed the routed top with the four routed banks flat, from the final netlists and extracted parasitics that
sign-off wrote in its whole runs of both levels (``make flat-timing``, one session for each mode and corner, each
bank's SPEF read with its instance path). The top's SDC sets the port budgets.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Worst across a bank's edge (setup, hold)
   * - func, slow
     - +31.7 ps
     - -7.1 ps
     - +37.8 ps (out of ``u_bank1``), +63.4 ps (out of ``u_bank0``)
   * - func, fast
     - +168.9 ps
     - -4.0 ps
     - +387.5 ps, +23.8 ps (out of ``u_bank3``)
   * - shift, slow
     - +211.7 ps
     - -7.1 ps
     - all positive
   * - shift, fast
     - +480.7 ps
     - -4.0 ps
     - all positive

Every path across a bank's edge meets setup and hold at both corners, so the partition budgets hold. The hold
misses are top input paths (``ret3_data[105]`` and ``ret1_data[65]`` into ``u_xbar.spare_data``, ``in_data[376]``
into the header store):

::

    440.1  440.1   clock network delay (propagated)
    ...
                             540.5   data arrival time
    525.9  525.9   clock network delay (propagated)
                              -7.1   slack (VIOLATED)

The port budgets count from the mean clock arrival at the registers. In a flat session that mean takes in the
banks' 17,772 registers, whose clock arrives about 43 ps earlier than the top's own at the slow corner (448 against
491 ps), so input delays are referred to an earlier edge than in the top's own sign-off, which passes hold. These
port registers also sit 86 ps later than the flat mean. A few delay cells on those inputs, or a top tree balanced to
the banks' insertion, would close it. Neither was done in this run.
