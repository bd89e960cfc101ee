CROWBAR-RSQ
===========

CROWBAR-RSQ is a bonded-carrier resequencer in IHP SG13G2. It takes fragments from four
carrier modems and delivers their payloads to the network processor in sequence order.

.. toctree::
   :maxdepth: 2

   interface
   spec
   floorplan
   pads
   model_checking
   design_review
   integration
   checks
   handoff
