Ongara-PSE
==========

Ongara-PSE is the bidirectional protocol signature engine behind one TCP reassembly pipe of the network monitoring
chip. It scans reassembled payload in 16 DFA lanes at one byte per lane and cycle, joins request and response
signature matches per flow, and is built in ASAP7 at 1.0 GHz as a top level with four matcher tiles and one condition
unit.

.. list-table:: Documents
   :header-rows: 1

   * - Document
     - Contents
   * - `Specification <spec.rst>`_
     - levels, clocks and resets, units, ordering rules, buses, memories, latency, throughput, floorplan, power, scan
       and sizes
   * - `Interface <interface.rst>`_
     - ports, registers, APB timing, ingress and egress rules, verdict format, and the outcome where requests meet
   * - `Design review <design_review.rst>`_
     - findings on the plan and the ordering rules, their fixes and the runs that cover them
   * - `Protocol models <protocol_models.rst>`_
     - the models of the ordering rules, what they check and what they leave out
   * - `Throughput model <cycle_model.rst>`_
     - the cycle model of bus, lanes and ordering rules, and its throughput result
   * - `Testbench <testbench.rst>`_
     - the testbench, its runs and the measured figures
