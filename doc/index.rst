Zinderel-SBE
============

Zinderel-SBE is the shared-memory write broadcast engine of one memory-pool port
group in a multi-host CXL switch. It orders posted line writes, snoops the hosts
that share each line with back-invalidate snoops, and writes the line to the
memory pool at one line per ns. The block ``sbe`` is laid out flat in ASAP7 at
1.0 GHz and ships in a base and an ECO revision.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   model_checking
