# Hand-off views

These files are generated: `make views` writes them with OpenROAD (`write_abstract_lef` in
`flow/scripts/views_lef.tcl`, `write_timing_model` in `flow/scripts/views_liberty.tcl`) from the
final database of the rebuild `base` of runs/27, which is not signed off, and `make views-update`
copies them here. They are not edited by hand. Sign-off's rebuilt check compares them with the
views built from the current database. Their use is described in the integration notes.
