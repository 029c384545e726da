# Start layout of release 1.4
# The final DEF and GDS that the flow of commit ad0027c builds, as run 33 (working checkout) and run 34 (clean
# checkout) built them, byte for byte the layout of trial 6 (run 32). The DEF is compared byte for byte, and the
# GDS writer writes no dates, so the content sha256 of the GDS is its sha256. Both were taken with
# "python3 flow/metal_eco_start.py digest" on fcx.def and fcx.gds of run 34, and run 33 gave the same.
commit ad0027cc40d8b72eb5debe233d94bd294b1e739d
def_sha256 8f5e7cbe167c16a49275f82171a323851028e8bc4751160dea47af163c916f4e
gds_content_sha256 91112b825f78e91577a4bb3277f1229a9eda6db2d3b04a92213b4a33b1ada9b7
