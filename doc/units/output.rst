Output
~~~~~~

``bragg_output`` runs on the free clock. It builds bin records, computes the radial velocity, sends the trailer and merges readback records onto the output port.

Control presents one bin a cycle (``record_take`` with the solver index, bin number and window), and the output unit sends the record in the next cycle with that solver's result and the velocity of the bin. The velocity is computed as in the interface document, with one signed multiplier. The trailer and the readback records are formed the same way, one cycle after their request. A readback request cannot meet a record request, because the ingest accepts no packet in the solve phase; if one did, the record would win and the readback would follow in the next free cycle.
