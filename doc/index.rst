Sotkamo-MDS
===========

Sotkamo-MDS is the media defect scanner of the disk-drive controller, a
layered offset min-sum LDPC decoder with defect statistics on ASAP7 at 1.2 GHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   units
   algorithms
   code
   decoder
   grading
   model
   verification
   floorplan
   design_review
   eco
   speed_grade
   metal_eco
   integration
   release_notes
