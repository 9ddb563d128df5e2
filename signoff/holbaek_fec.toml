include = "signoff/holbaek_fec.limits.toml"
design = "designs/holbaek_fec.json"
# four partitions and the strip, about 230,000 cells flat
patience = 3

[vars]
# -D variant=grid for the grid of flow/holbaek_fec/grid_eco.tcl on a routed top
variant = "base"
synthesized = "build/holbaek_fec/results/asap7/holbaek_fec/base"
results = "build/holbaek_fec/results/asap7/holbaek_fec/$variant"
# -D partition_variant=timing for the partition after its ECOs (make fec_module-timing-eco)
partition_variant = "base"
partition = "build/fec_module/results/asap7/fec_module/$partition_variant"
views = "build/fec_module/views"

[files]
synth = "$synthesized/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/holbaek_fec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/holbaek_fec_shift.sdc"]

# power bumps in rows 43.2 um apart, VDD and VSS alternating every 32 um and
# swapping from row to row; each bump's 16 um pad feeds the M9 strap under it
# at eight points. The two lines below are printed by flow/scripts/bump_sources.py
[power]
sources.VDD = [["M9", 8.28, 14.6], ["M9", 8.28, 16.6], ["M9", 8.28, 18.6], ["M9", 8.28, 20.6], ["M9", 8.28, 22.6], ["M9", 8.28, 24.6], ["M9", 8.28, 26.6], ["M9", 8.28, 28.6], ["M9", 72.28, 14.6], ["M9", 72.28, 16.6], ["M9", 72.28, 18.6], ["M9", 72.28, 20.6], ["M9", 72.28, 22.6], ["M9", 72.28, 24.6], ["M9", 72.28, 26.6], ["M9", 72.28, 28.6], ["M9", 136.28, 14.6], ["M9", 136.28, 16.6], ["M9", 136.28, 18.6], ["M9", 136.28, 20.6], ["M9", 136.28, 22.6], ["M9", 136.28, 24.6], ["M9", 136.28, 26.6], ["M9", 136.28, 28.6], ["M9", 200.28, 14.6], ["M9", 200.28, 16.6], ["M9", 200.28, 18.6], ["M9", 200.28, 20.6], ["M9", 200.28, 22.6], ["M9", 200.28, 24.6], ["M9", 200.28, 26.6], ["M9", 200.28, 28.6], ["M9", 264.28, 14.6], ["M9", 264.28, 16.6], ["M9", 264.28, 18.6], ["M9", 264.28, 20.6], ["M9", 264.28, 22.6], ["M9", 264.28, 24.6], ["M9", 264.28, 26.6], ["M9", 264.28, 28.6], ["M9", 328.28, 14.6], ["M9", 328.28, 16.6], ["M9", 328.28, 18.6], ["M9", 328.28, 20.6], ["M9", 328.28, 22.6], ["M9", 328.28, 24.6], ["M9", 328.28, 26.6], ["M9", 328.28, 28.6], ["M9", 392.28, 14.6], ["M9", 392.28, 16.6], ["M9", 392.28, 18.6], ["M9", 392.28, 20.6], ["M9", 392.28, 22.6], ["M9", 392.28, 24.6], ["M9", 392.28, 26.6], ["M9", 392.28, 28.6], ["M9", 456.28, 14.6], ["M9", 456.28, 16.6], ["M9", 456.28, 18.6], ["M9", 456.28, 20.6], ["M9", 456.28, 22.6], ["M9", 456.28, 24.6], ["M9", 456.28, 26.6], ["M9", 456.28, 28.6], ["M9", 520.28, 14.6], ["M9", 520.28, 16.6], ["M9", 520.28, 18.6], ["M9", 520.28, 20.6], ["M9", 520.28, 22.6], ["M9", 520.28, 24.6], ["M9", 520.28, 26.6], ["M9", 520.28, 28.6], ["M9", 584.28, 14.6], ["M9", 584.28, 16.6], ["M9", 584.28, 18.6], ["M9", 584.28, 20.6], ["M9", 584.28, 22.6], ["M9", 584.28, 24.6], ["M9", 584.28, 26.6], ["M9", 584.28, 28.6], ["M9", 40.28, 57.8], ["M9", 40.28, 59.8], ["M9", 40.28, 61.8], ["M9", 40.28, 63.8], ["M9", 40.28, 65.8], ["M9", 40.28, 67.8], ["M9", 40.28, 69.8], ["M9", 40.28, 71.8], ["M9", 104.28, 57.8], ["M9", 104.28, 59.8], ["M9", 104.28, 61.8], ["M9", 104.28, 63.8], ["M9", 104.28, 65.8], ["M9", 104.28, 67.8], ["M9", 104.28, 69.8], ["M9", 104.28, 71.8], ["M9", 168.28, 57.8], ["M9", 168.28, 59.8], ["M9", 168.28, 61.8], ["M9", 168.28, 63.8], ["M9", 168.28, 65.8], ["M9", 168.28, 67.8], ["M9", 168.28, 69.8], ["M9", 168.28, 71.8], ["M9", 232.28, 57.8], ["M9", 232.28, 59.8], ["M9", 232.28, 61.8], ["M9", 232.28, 63.8], ["M9", 232.28, 65.8], ["M9", 232.28, 67.8], ["M9", 232.28, 69.8], ["M9", 232.28, 71.8], ["M9", 296.28, 57.8], ["M9", 296.28, 59.8], ["M9", 296.28, 61.8], ["M9", 296.28, 63.8], ["M9", 296.28, 65.8], ["M9", 296.28, 67.8], ["M9", 296.28, 69.8], ["M9", 296.28, 71.8], ["M9", 360.28, 57.8], ["M9", 360.28, 59.8], ["M9", 360.28, 61.8], ["M9", 360.28, 63.8], ["M9", 360.28, 65.8], ["M9", 360.28, 67.8], ["M9", 360.28, 69.8], ["M9", 360.28, 71.8], ["M9", 424.28, 57.8], ["M9", 424.28, 59.8], ["M9", 424.28, 61.8], ["M9", 424.28, 63.8], ["M9", 424.28, 65.8], ["M9", 424.28, 67.8], ["M9", 424.28, 69.8], ["M9", 424.28, 71.8], ["M9", 488.28, 57.8], ["M9", 488.28, 59.8], ["M9", 488.28, 61.8], ["M9", 488.28, 63.8], ["M9", 488.28, 65.8], ["M9", 488.28, 67.8], ["M9", 488.28, 69.8], ["M9", 488.28, 71.8], ["M9", 552.28, 57.8], ["M9", 552.28, 59.8], ["M9", 552.28, 61.8], ["M9", 552.28, 63.8], ["M9", 552.28, 65.8], ["M9", 552.28, 67.8], ["M9", 552.28, 69.8], ["M9", 552.28, 71.8], ["M9", 616.28, 57.8], ["M9", 616.28, 59.8], ["M9", 616.28, 61.8], ["M9", 616.28, 63.8], ["M9", 616.28, 65.8], ["M9", 616.28, 67.8], ["M9", 616.28, 69.8], ["M9", 616.28, 71.8], ["M9", 8.28, 101.0], ["M9", 8.28, 103.0], ["M9", 8.28, 105.0], ["M9", 8.28, 107.0], ["M9", 8.28, 109.0], ["M9", 8.28, 111.0], ["M9", 8.28, 113.0], ["M9", 8.28, 115.0], ["M9", 72.28, 101.0], ["M9", 72.28, 103.0], ["M9", 72.28, 105.0], ["M9", 72.28, 107.0], ["M9", 72.28, 109.0], ["M9", 72.28, 111.0], ["M9", 72.28, 113.0], ["M9", 72.28, 115.0], ["M9", 136.28, 101.0], ["M9", 136.28, 103.0], ["M9", 136.28, 105.0], ["M9", 136.28, 107.0], ["M9", 136.28, 109.0], ["M9", 136.28, 111.0], ["M9", 136.28, 113.0], ["M9", 136.28, 115.0], ["M9", 200.28, 101.0], ["M9", 200.28, 103.0], ["M9", 200.28, 105.0], ["M9", 200.28, 107.0], ["M9", 200.28, 109.0], ["M9", 200.28, 111.0], ["M9", 200.28, 113.0], ["M9", 200.28, 115.0], ["M9", 264.28, 101.0], ["M9", 264.28, 103.0], ["M9", 264.28, 105.0], ["M9", 264.28, 107.0], ["M9", 264.28, 109.0], ["M9", 264.28, 111.0], ["M9", 264.28, 113.0], ["M9", 264.28, 115.0], ["M9", 328.28, 101.0], ["M9", 328.28, 103.0], ["M9", 328.28, 105.0], ["M9", 328.28, 107.0], ["M9", 328.28, 109.0], ["M9", 328.28, 111.0], ["M9", 328.28, 113.0], ["M9", 328.28, 115.0], ["M9", 392.28, 101.0], ["M9", 392.28, 103.0], ["M9", 392.28, 105.0], ["M9", 392.28, 107.0], ["M9", 392.28, 109.0], ["M9", 392.28, 111.0], ["M9", 392.28, 113.0], ["M9", 392.28, 115.0], ["M9", 456.28, 101.0], ["M9", 456.28, 103.0], ["M9", 456.28, 105.0], ["M9", 456.28, 107.0], ["M9", 456.28, 109.0], ["M9", 456.28, 111.0], ["M9", 456.28, 113.0], ["M9", 456.28, 115.0], ["M9", 520.28, 101.0], ["M9", 520.28, 103.0], ["M9", 520.28, 105.0], ["M9", 520.28, 107.0], ["M9", 520.28, 109.0], ["M9", 520.28, 111.0], ["M9", 520.28, 113.0], ["M9", 520.28, 115.0], ["M9", 584.28, 101.0], ["M9", 584.28, 103.0], ["M9", 584.28, 105.0], ["M9", 584.28, 107.0], ["M9", 584.28, 109.0], ["M9", 584.28, 111.0], ["M9", 584.28, 113.0], ["M9", 584.28, 115.0], ["M9", 40.28, 144.2], ["M9", 40.28, 146.2], ["M9", 40.28, 148.2], ["M9", 40.28, 150.2], ["M9", 40.28, 152.2], ["M9", 40.28, 154.2], ["M9", 40.28, 156.2], ["M9", 40.28, 158.2], ["M9", 104.28, 144.2], ["M9", 104.28, 146.2], ["M9", 104.28, 148.2], ["M9", 104.28, 150.2], ["M9", 104.28, 152.2], ["M9", 104.28, 154.2], ["M9", 104.28, 156.2], ["M9", 104.28, 158.2], ["M9", 168.28, 144.2], ["M9", 168.28, 146.2], ["M9", 168.28, 148.2], ["M9", 168.28, 150.2], ["M9", 168.28, 152.2], ["M9", 168.28, 154.2], ["M9", 168.28, 156.2], ["M9", 168.28, 158.2], ["M9", 232.28, 144.2], ["M9", 232.28, 146.2], ["M9", 232.28, 148.2], ["M9", 232.28, 150.2], ["M9", 232.28, 152.2], ["M9", 232.28, 154.2], ["M9", 232.28, 156.2], ["M9", 232.28, 158.2], ["M9", 296.28, 144.2], ["M9", 296.28, 146.2], ["M9", 296.28, 148.2], ["M9", 296.28, 150.2], ["M9", 296.28, 152.2], ["M9", 296.28, 154.2], ["M9", 296.28, 156.2], ["M9", 296.28, 158.2], ["M9", 360.28, 144.2], ["M9", 360.28, 146.2], ["M9", 360.28, 148.2], ["M9", 360.28, 150.2], ["M9", 360.28, 152.2], ["M9", 360.28, 154.2], ["M9", 360.28, 156.2], ["M9", 360.28, 158.2], ["M9", 424.28, 144.2], ["M9", 424.28, 146.2], ["M9", 424.28, 148.2], ["M9", 424.28, 150.2], ["M9", 424.28, 152.2], ["M9", 424.28, 154.2], ["M9", 424.28, 156.2], ["M9", 424.28, 158.2], ["M9", 488.28, 144.2], ["M9", 488.28, 146.2], ["M9", 488.28, 148.2], ["M9", 488.28, 150.2], ["M9", 488.28, 152.2], ["M9", 488.28, 154.2], ["M9", 488.28, 156.2], ["M9", 488.28, 158.2], ["M9", 552.28, 144.2], ["M9", 552.28, 146.2], ["M9", 552.28, 148.2], ["M9", 552.28, 150.2], ["M9", 552.28, 152.2], ["M9", 552.28, 154.2], ["M9", 552.28, 156.2], ["M9", 552.28, 158.2], ["M9", 616.28, 144.2], ["M9", 616.28, 146.2], ["M9", 616.28, 148.2], ["M9", 616.28, 150.2], ["M9", 616.28, 152.2], ["M9", 616.28, 154.2], ["M9", 616.28, 156.2], ["M9", 616.28, 158.2], ["M9", 8.28, 187.4], ["M9", 8.28, 189.4], ["M9", 8.28, 191.4], ["M9", 8.28, 193.4], ["M9", 8.28, 195.4], ["M9", 8.28, 197.4], ["M9", 8.28, 199.4], ["M9", 8.28, 201.4], ["M9", 72.28, 187.4], ["M9", 72.28, 189.4], ["M9", 72.28, 191.4], ["M9", 72.28, 193.4], ["M9", 72.28, 195.4], ["M9", 72.28, 197.4], ["M9", 72.28, 199.4], ["M9", 72.28, 201.4], ["M9", 136.28, 187.4], ["M9", 136.28, 189.4], ["M9", 136.28, 191.4], ["M9", 136.28, 193.4], ["M9", 136.28, 195.4], ["M9", 136.28, 197.4], ["M9", 136.28, 199.4], ["M9", 136.28, 201.4], ["M9", 200.28, 187.4], ["M9", 200.28, 189.4], ["M9", 200.28, 191.4], ["M9", 200.28, 193.4], ["M9", 200.28, 195.4], ["M9", 200.28, 197.4], ["M9", 200.28, 199.4], ["M9", 200.28, 201.4], ["M9", 264.28, 187.4], ["M9", 264.28, 189.4], ["M9", 264.28, 191.4], ["M9", 264.28, 193.4], ["M9", 264.28, 195.4], ["M9", 264.28, 197.4], ["M9", 264.28, 199.4], ["M9", 264.28, 201.4], ["M9", 328.28, 187.4], ["M9", 328.28, 189.4], ["M9", 328.28, 191.4], ["M9", 328.28, 193.4], ["M9", 328.28, 195.4], ["M9", 328.28, 197.4], ["M9", 328.28, 199.4], ["M9", 328.28, 201.4], ["M9", 392.28, 187.4], ["M9", 392.28, 189.4], ["M9", 392.28, 191.4], ["M9", 392.28, 193.4], ["M9", 392.28, 195.4], ["M9", 392.28, 197.4], ["M9", 392.28, 199.4], ["M9", 392.28, 201.4], ["M9", 456.28, 187.4], ["M9", 456.28, 189.4], ["M9", 456.28, 191.4], ["M9", 456.28, 193.4], ["M9", 456.28, 195.4], ["M9", 456.28, 197.4], ["M9", 456.28, 199.4], ["M9", 456.28, 201.4], ["M9", 520.28, 187.4], ["M9", 520.28, 189.4], ["M9", 520.28, 191.4], ["M9", 520.28, 193.4], ["M9", 520.28, 195.4], ["M9", 520.28, 197.4], ["M9", 520.28, 199.4], ["M9", 520.28, 201.4], ["M9", 584.28, 187.4], ["M9", 584.28, 189.4], ["M9", 584.28, 191.4], ["M9", 584.28, 193.4], ["M9", 584.28, 195.4], ["M9", 584.28, 197.4], ["M9", 584.28, 199.4], ["M9", 584.28, 201.4]]
sources.VSS = [["M9", 37.08, 14.6], ["M9", 37.08, 16.6], ["M9", 37.08, 18.6], ["M9", 37.08, 20.6], ["M9", 37.08, 22.6], ["M9", 37.08, 24.6], ["M9", 37.08, 26.6], ["M9", 37.08, 28.6], ["M9", 101.08, 14.6], ["M9", 101.08, 16.6], ["M9", 101.08, 18.6], ["M9", 101.08, 20.6], ["M9", 101.08, 22.6], ["M9", 101.08, 24.6], ["M9", 101.08, 26.6], ["M9", 101.08, 28.6], ["M9", 165.08, 14.6], ["M9", 165.08, 16.6], ["M9", 165.08, 18.6], ["M9", 165.08, 20.6], ["M9", 165.08, 22.6], ["M9", 165.08, 24.6], ["M9", 165.08, 26.6], ["M9", 165.08, 28.6], ["M9", 229.08, 14.6], ["M9", 229.08, 16.6], ["M9", 229.08, 18.6], ["M9", 229.08, 20.6], ["M9", 229.08, 22.6], ["M9", 229.08, 24.6], ["M9", 229.08, 26.6], ["M9", 229.08, 28.6], ["M9", 293.08, 14.6], ["M9", 293.08, 16.6], ["M9", 293.08, 18.6], ["M9", 293.08, 20.6], ["M9", 293.08, 22.6], ["M9", 293.08, 24.6], ["M9", 293.08, 26.6], ["M9", 293.08, 28.6], ["M9", 357.08, 14.6], ["M9", 357.08, 16.6], ["M9", 357.08, 18.6], ["M9", 357.08, 20.6], ["M9", 357.08, 22.6], ["M9", 357.08, 24.6], ["M9", 357.08, 26.6], ["M9", 357.08, 28.6], ["M9", 421.08, 14.6], ["M9", 421.08, 16.6], ["M9", 421.08, 18.6], ["M9", 421.08, 20.6], ["M9", 421.08, 22.6], ["M9", 421.08, 24.6], ["M9", 421.08, 26.6], ["M9", 421.08, 28.6], ["M9", 485.08, 14.6], ["M9", 485.08, 16.6], ["M9", 485.08, 18.6], ["M9", 485.08, 20.6], ["M9", 485.08, 22.6], ["M9", 485.08, 24.6], ["M9", 485.08, 26.6], ["M9", 485.08, 28.6], ["M9", 549.08, 14.6], ["M9", 549.08, 16.6], ["M9", 549.08, 18.6], ["M9", 549.08, 20.6], ["M9", 549.08, 22.6], ["M9", 549.08, 24.6], ["M9", 549.08, 26.6], ["M9", 549.08, 28.6], ["M9", 613.08, 14.6], ["M9", 613.08, 16.6], ["M9", 613.08, 18.6], ["M9", 613.08, 20.6], ["M9", 613.08, 22.6], ["M9", 613.08, 24.6], ["M9", 613.08, 26.6], ["M9", 613.08, 28.6], ["M9", 5.08, 57.8], ["M9", 5.08, 59.8], ["M9", 5.08, 61.8], ["M9", 5.08, 63.8], ["M9", 5.08, 65.8], ["M9", 5.08, 67.8], ["M9", 5.08, 69.8], ["M9", 5.08, 71.8], ["M9", 69.08, 57.8], ["M9", 69.08, 59.8], ["M9", 69.08, 61.8], ["M9", 69.08, 63.8], ["M9", 69.08, 65.8], ["M9", 69.08, 67.8], ["M9", 69.08, 69.8], ["M9", 69.08, 71.8], ["M9", 133.08, 57.8], ["M9", 133.08, 59.8], ["M9", 133.08, 61.8], ["M9", 133.08, 63.8], ["M9", 133.08, 65.8], ["M9", 133.08, 67.8], ["M9", 133.08, 69.8], ["M9", 133.08, 71.8], ["M9", 197.08, 57.8], ["M9", 197.08, 59.8], ["M9", 197.08, 61.8], ["M9", 197.08, 63.8], ["M9", 197.08, 65.8], ["M9", 197.08, 67.8], ["M9", 197.08, 69.8], ["M9", 197.08, 71.8], ["M9", 261.08, 57.8], ["M9", 261.08, 59.8], ["M9", 261.08, 61.8], ["M9", 261.08, 63.8], ["M9", 261.08, 65.8], ["M9", 261.08, 67.8], ["M9", 261.08, 69.8], ["M9", 261.08, 71.8], ["M9", 325.08, 57.8], ["M9", 325.08, 59.8], ["M9", 325.08, 61.8], ["M9", 325.08, 63.8], ["M9", 325.08, 65.8], ["M9", 325.08, 67.8], ["M9", 325.08, 69.8], ["M9", 325.08, 71.8], ["M9", 389.08, 57.8], ["M9", 389.08, 59.8], ["M9", 389.08, 61.8], ["M9", 389.08, 63.8], ["M9", 389.08, 65.8], ["M9", 389.08, 67.8], ["M9", 389.08, 69.8], ["M9", 389.08, 71.8], ["M9", 453.08, 57.8], ["M9", 453.08, 59.8], ["M9", 453.08, 61.8], ["M9", 453.08, 63.8], ["M9", 453.08, 65.8], ["M9", 453.08, 67.8], ["M9", 453.08, 69.8], ["M9", 453.08, 71.8], ["M9", 517.08, 57.8], ["M9", 517.08, 59.8], ["M9", 517.08, 61.8], ["M9", 517.08, 63.8], ["M9", 517.08, 65.8], ["M9", 517.08, 67.8], ["M9", 517.08, 69.8], ["M9", 517.08, 71.8], ["M9", 581.08, 57.8], ["M9", 581.08, 59.8], ["M9", 581.08, 61.8], ["M9", 581.08, 63.8], ["M9", 581.08, 65.8], ["M9", 581.08, 67.8], ["M9", 581.08, 69.8], ["M9", 581.08, 71.8], ["M9", 37.08, 101.0], ["M9", 37.08, 103.0], ["M9", 37.08, 105.0], ["M9", 37.08, 107.0], ["M9", 37.08, 109.0], ["M9", 37.08, 111.0], ["M9", 37.08, 113.0], ["M9", 37.08, 115.0], ["M9", 101.08, 101.0], ["M9", 101.08, 103.0], ["M9", 101.08, 105.0], ["M9", 101.08, 107.0], ["M9", 101.08, 109.0], ["M9", 101.08, 111.0], ["M9", 101.08, 113.0], ["M9", 101.08, 115.0], ["M9", 165.08, 101.0], ["M9", 165.08, 103.0], ["M9", 165.08, 105.0], ["M9", 165.08, 107.0], ["M9", 165.08, 109.0], ["M9", 165.08, 111.0], ["M9", 165.08, 113.0], ["M9", 165.08, 115.0], ["M9", 229.08, 101.0], ["M9", 229.08, 103.0], ["M9", 229.08, 105.0], ["M9", 229.08, 107.0], ["M9", 229.08, 109.0], ["M9", 229.08, 111.0], ["M9", 229.08, 113.0], ["M9", 229.08, 115.0], ["M9", 293.08, 101.0], ["M9", 293.08, 103.0], ["M9", 293.08, 105.0], ["M9", 293.08, 107.0], ["M9", 293.08, 109.0], ["M9", 293.08, 111.0], ["M9", 293.08, 113.0], ["M9", 293.08, 115.0], ["M9", 357.08, 101.0], ["M9", 357.08, 103.0], ["M9", 357.08, 105.0], ["M9", 357.08, 107.0], ["M9", 357.08, 109.0], ["M9", 357.08, 111.0], ["M9", 357.08, 113.0], ["M9", 357.08, 115.0], ["M9", 421.08, 101.0], ["M9", 421.08, 103.0], ["M9", 421.08, 105.0], ["M9", 421.08, 107.0], ["M9", 421.08, 109.0], ["M9", 421.08, 111.0], ["M9", 421.08, 113.0], ["M9", 421.08, 115.0], ["M9", 485.08, 101.0], ["M9", 485.08, 103.0], ["M9", 485.08, 105.0], ["M9", 485.08, 107.0], ["M9", 485.08, 109.0], ["M9", 485.08, 111.0], ["M9", 485.08, 113.0], ["M9", 485.08, 115.0], ["M9", 549.08, 101.0], ["M9", 549.08, 103.0], ["M9", 549.08, 105.0], ["M9", 549.08, 107.0], ["M9", 549.08, 109.0], ["M9", 549.08, 111.0], ["M9", 549.08, 113.0], ["M9", 549.08, 115.0], ["M9", 613.08, 101.0], ["M9", 613.08, 103.0], ["M9", 613.08, 105.0], ["M9", 613.08, 107.0], ["M9", 613.08, 109.0], ["M9", 613.08, 111.0], ["M9", 613.08, 113.0], ["M9", 613.08, 115.0], ["M9", 5.08, 144.2], ["M9", 5.08, 146.2], ["M9", 5.08, 148.2], ["M9", 5.08, 150.2], ["M9", 5.08, 152.2], ["M9", 5.08, 154.2], ["M9", 5.08, 156.2], ["M9", 5.08, 158.2], ["M9", 69.08, 144.2], ["M9", 69.08, 146.2], ["M9", 69.08, 148.2], ["M9", 69.08, 150.2], ["M9", 69.08, 152.2], ["M9", 69.08, 154.2], ["M9", 69.08, 156.2], ["M9", 69.08, 158.2], ["M9", 133.08, 144.2], ["M9", 133.08, 146.2], ["M9", 133.08, 148.2], ["M9", 133.08, 150.2], ["M9", 133.08, 152.2], ["M9", 133.08, 154.2], ["M9", 133.08, 156.2], ["M9", 133.08, 158.2], ["M9", 197.08, 144.2], ["M9", 197.08, 146.2], ["M9", 197.08, 148.2], ["M9", 197.08, 150.2], ["M9", 197.08, 152.2], ["M9", 197.08, 154.2], ["M9", 197.08, 156.2], ["M9", 197.08, 158.2], ["M9", 261.08, 144.2], ["M9", 261.08, 146.2], ["M9", 261.08, 148.2], ["M9", 261.08, 150.2], ["M9", 261.08, 152.2], ["M9", 261.08, 154.2], ["M9", 261.08, 156.2], ["M9", 261.08, 158.2], ["M9", 325.08, 144.2], ["M9", 325.08, 146.2], ["M9", 325.08, 148.2], ["M9", 325.08, 150.2], ["M9", 325.08, 152.2], ["M9", 325.08, 154.2], ["M9", 325.08, 156.2], ["M9", 325.08, 158.2], ["M9", 389.08, 144.2], ["M9", 389.08, 146.2], ["M9", 389.08, 148.2], ["M9", 389.08, 150.2], ["M9", 389.08, 152.2], ["M9", 389.08, 154.2], ["M9", 389.08, 156.2], ["M9", 389.08, 158.2], ["M9", 453.08, 144.2], ["M9", 453.08, 146.2], ["M9", 453.08, 148.2], ["M9", 453.08, 150.2], ["M9", 453.08, 152.2], ["M9", 453.08, 154.2], ["M9", 453.08, 156.2], ["M9", 453.08, 158.2], ["M9", 517.08, 144.2], ["M9", 517.08, 146.2], ["M9", 517.08, 148.2], ["M9", 517.08, 150.2], ["M9", 517.08, 152.2], ["M9", 517.08, 154.2], ["M9", 517.08, 156.2], ["M9", 517.08, 158.2], ["M9", 581.08, 144.2], ["M9", 581.08, 146.2], ["M9", 581.08, 148.2], ["M9", 581.08, 150.2], ["M9", 581.08, 152.2], ["M9", 581.08, 154.2], ["M9", 581.08, 156.2], ["M9", 581.08, 158.2], ["M9", 37.08, 187.4], ["M9", 37.08, 189.4], ["M9", 37.08, 191.4], ["M9", 37.08, 193.4], ["M9", 37.08, 195.4], ["M9", 37.08, 197.4], ["M9", 37.08, 199.4], ["M9", 37.08, 201.4], ["M9", 101.08, 187.4], ["M9", 101.08, 189.4], ["M9", 101.08, 191.4], ["M9", 101.08, 193.4], ["M9", 101.08, 195.4], ["M9", 101.08, 197.4], ["M9", 101.08, 199.4], ["M9", 101.08, 201.4], ["M9", 165.08, 187.4], ["M9", 165.08, 189.4], ["M9", 165.08, 191.4], ["M9", 165.08, 193.4], ["M9", 165.08, 195.4], ["M9", 165.08, 197.4], ["M9", 165.08, 199.4], ["M9", 165.08, 201.4], ["M9", 229.08, 187.4], ["M9", 229.08, 189.4], ["M9", 229.08, 191.4], ["M9", 229.08, 193.4], ["M9", 229.08, 195.4], ["M9", 229.08, 197.4], ["M9", 229.08, 199.4], ["M9", 229.08, 201.4], ["M9", 293.08, 187.4], ["M9", 293.08, 189.4], ["M9", 293.08, 191.4], ["M9", 293.08, 193.4], ["M9", 293.08, 195.4], ["M9", 293.08, 197.4], ["M9", 293.08, 199.4], ["M9", 293.08, 201.4], ["M9", 357.08, 187.4], ["M9", 357.08, 189.4], ["M9", 357.08, 191.4], ["M9", 357.08, 193.4], ["M9", 357.08, 195.4], ["M9", 357.08, 197.4], ["M9", 357.08, 199.4], ["M9", 357.08, 201.4], ["M9", 421.08, 187.4], ["M9", 421.08, 189.4], ["M9", 421.08, 191.4], ["M9", 421.08, 193.4], ["M9", 421.08, 195.4], ["M9", 421.08, 197.4], ["M9", 421.08, 199.4], ["M9", 421.08, 201.4], ["M9", 485.08, 187.4], ["M9", 485.08, 189.4], ["M9", 485.08, 191.4], ["M9", 485.08, 193.4], ["M9", 485.08, 195.4], ["M9", 485.08, 197.4], ["M9", 485.08, 199.4], ["M9", 485.08, 201.4], ["M9", 549.08, 187.4], ["M9", 549.08, 189.4], ["M9", 549.08, 191.4], ["M9", 549.08, 193.4], ["M9", 549.08, 195.4], ["M9", 549.08, 197.4], ["M9", 549.08, 199.4], ["M9", 549.08, 201.4], ["M9", 613.08, 187.4], ["M9", 613.08, 189.4], ["M9", 613.08, 191.4], ["M9", 613.08, 193.4], ["M9", 613.08, 195.4], ["M9", 613.08, 197.4], ["M9", 613.08, 199.4], ["M9", 613.08, 201.4]]

# drivers and loads beside the specification's budgets
[[timing.port]]
name = "phy_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "adp_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_p*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
# functional mode holds scan_en low: the scan inputs select nothing and nothing
# reads the scan outputs. Chains 0 to 15 start and end in the partitions, up to
# 500 um from the corner, and keep nearly the whole cycle
# (flow/sdc/holbaek_fec_func.sdc)
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_rst*_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_rst*_n"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "adp_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_clk*"
driver = "BUFx4_ASAP7_75t_R"

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# the placed partition's views, each written in a session of one corner
[[macro]]
name = "fec_module"
lef = "$views/fec_module.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$views/fec_module_slow.lib", typical = "$views/fec_module_typical.lib", fast = "$views/fec_module_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains 16-19 stitched after global placement; chains 0-15 run through the partitions"

# apb_clk into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb/request_toggle*"]
reason = "APB request toggle, through u_apb/u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb/apb_clear*"]
reason = "the APB side's reset state, through u_apb/u_apb_state_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb/access_w*"]
reason = "request held from its toggle until the acknowledge returns, captured after u_apb/u_request_sync"

# core_clk into apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb/acknowledge_toggle*"]
reason = "acknowledge toggle, through u_apb/u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset/u_shared_pipe/*"]
reason = "the core side's reset state, through u_apb/u_core_state_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb/response_data*"]
reason = "read data held from the acknowledge toggle until the next request, captured after u_apb/u_acknowledge_sync"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous resets, synchronized by u_reset/u_core_sync and u_reset/u_apb_sync"

[[crossing]]
scheme = "other"
from = ["rx_rst0_n", "rx_rst1_n", "rx_rst2_n", "rx_rst3_n"]
modes = ["func"]
reason = "each runs straight to its partition, which synchronizes it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n", "rx_rst0_n", "rx_rst1_n", "rx_rst2_n", "rx_rst3_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and the tester holds the resets still while it shifts"

[[coverage.exclude]]
module = "fec_chien_forney"
text = ["default: count_ok = 1'b0;"]
reason = "degree_q is loaded only with 0, 1 or 2 by the degree logic, so the fourth code of the case never occurs"

# CONTROL is the one writable register with data, and its field is [11:0]
# (replay_timeout); the counters clear on a write of any value, and the
# register map has no bit above 11 to write ("Registers" in the interface
# document), so the APB block registers only apb_pwdata[11:0]
[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register map has no writable bit above 11: CONTROL holds replay_timeout in [11:0], a write of any value clears a counter, and writes to ID and STATUS have no effect"
