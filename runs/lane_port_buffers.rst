Buffers at the lane ports
=========================

The first routed lane passed the sign-off slack check and failed its
electrical check, which wants a buffer or pad at every port that switches.
Both runs were ``signoff run signoff/mlse_lane.toml --only slack,electrical``
on ``build/lane/final``.

Cause
-----

The capture flops took each ADC bit straight from its pin, by design, and the
placement flow added no port buffers. Eight outputs (``tap_level``,
``tap_pattern`` and ``sts_overrun``) were driven by an inverter from their
register, but the logic also read the output net back, so the pin met a logic
gate. From ``lane_route_1``::

    FAIL  electrical   12 of 13 items passed, 583 s
            fail port_buffers: 72 ports meet logic with no buffer or pad between: adc_data[0], adc_data[10], adc_data[11], adc_data[12], adc_data[13] and 67 more
    PASS  slack        33 of 33 items passed, 585 s

Fix
---

Placement now runs ``buffer_ports`` on inputs and outputs after the chains
are stitched, which put 127 buffers on inputs and 85 on outputs. It passes by
the clock inputs, so ``lane_route_3`` still failed on four::

    fail port_buffers: 4 ports meet logic with no buffer or pad between: adc_fclk, adc_rst_n, core_clk, scan_clk

Every input that still meets a gate then gets a buffer by ``insert_buffer``
at its pin: the three clocks and the two scan controls. The tree stage finds
each clock multiplexer through that buffer and swaps the buffers of
``core_clk`` and ``adc_fclk`` to SLVT with the multiplexers. The repairs had
also taken out the buffer of ``adc_rst_n``, whose paths only a
``set_max_delay`` bounds, so the buffers of the reset ports and those added by
hand are kept with ``set_dont_touch``.

.. list-table::
   :header-rows: 1

   * - Run
     - Port buffers
     - Ports without a buffer
     - Setup WNS, slow (ps)
     - Capture spread, slow (ps)
   * - ``lane_route_1``
     - none
     - 72
     - 11.4
     - 18.9
   * - ``lane_route_3``
     - ``buffer_ports``
     - 4
     - 5.4
     - 23.0
   * - ``lane_route_5``
     - ``buffer_ports`` and the rest by hand, all 220 kept
     - not run
     - -7.8
     - 19.4
   * - ``lane_route_6``
     - ``buffer_ports``, the rest by hand, seven kept
     - 0
     - 13.5
     - 20.5

The input buffers cost the table port about 6 ps of setup slack in
``lane_route_3``, on the path from ``tbl_wr_level`` to
``u_table.pending_row`` that was already the worst at placement. Keeping every
port buffer from the repairs (``lane_route_5``) took another 13 ps, because
the buffers of the table port could then not be sized, so only the buffers
added one by one and those of the two reset ports are kept. The capture spread
moved by 1 to 4 ps, because each bit's buffer is placed by the legalizer above
the capture rows. The electrical check also passed on ``lane_route``, which
followed on the changed scan port constraints (``lane_route.rst``).
