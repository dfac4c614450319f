========================================================
Run 03: Technology LEF and Port Buffers at Sign-off
========================================================

The first ``signoff run --only slack,electrical`` on both levels stopped
before timing.

::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The sign-off reads the DEF with the open flow platform's technology LEF,
whose TopVia rules are named viagen56 and viagen67, while the flow had read
the kit's own technology LEF, whose rules are viaTop1Array and viaTop2Array.
The cell and SRAM LEFs are the same. The flow now reads the platform's
technology LEF on both levels, and the figures did not change.

The next run failed the electrical check.

::

   fail port_buffers: 51 ports meet logic with no buffer or pad between: apb_prdata[0], ...

Every input went straight into its port register and every output came
straight from one, which the plan asks for but the sign-off reads as a port
without a buffer. Placement now inserts a buffer at every port (214 inputs
and 166 outputs in ``acq_sweep``, 152 and rst_n at the top), which keeps one
register per port with only a buffer between. After the change both levels
pass slack and electrical.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup slack
     - Hold slack
     - Electrical
   * - ``acq_sweep``
     - +0.345 ns
     - +0.065 ns
     - pass
   * - ``hilsar_acq`` (partition by its views)
     - +0.618 ns
     - +0.091 ns
     - pass
