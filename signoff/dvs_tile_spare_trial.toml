# Metal-only ECO trial on the routed tile: a spare inverter pair wired into
# one net by flow/scripts/spare_eco_trial.tcl (make spare-trial). Not part of
# the release; run with --only frozen,routing.
include = "signoff/dvs_tile.limits.toml"
name = "dvs_tile_spare_trial"
design = "designs/dvs_tile.json"
patience = 2

[files]
synth = "build/dvs_tile/synth/dvs_tile.synth.v"
odb = "build/dvs_tile/spare_trial/dvs_tile.odb"

[frozen]
start = "build/dvs_tile/final/dvs_tile.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a fix after tape-out may change metal and vias only: the spares already sit in the base layers"
