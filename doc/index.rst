==============================
Write-ahead persistence buffer
==============================

The write-ahead buffer takes flushed 64-byte lines from the hosts as undo and
redo records, keeps them readable in four log banks, and drains them to media
strictly in epoch order.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   protocol_models
   design_review
   verification
