include = "signoff/laumontite_psb.limits.toml"
design = "designs/laumontite_psb.json"

[files]
synth = "build/laumontite_psb/synth.v"
def = "build/laumontite_psb/final.def"
gds = "build/laumontite_psb/final.gds"

# The bench's models write whole words; the kit's OR them
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Supply bumps: the feed points that the floorplan writes to
# build/laumontite_psb/power_sources.toml from flow/laumontite_psb/bumps.tcl,
# copied here; copy them again when the bump list changes
[power]
sources.VDD = [["M9", 13.139, 8], ["M9", 13.139, 14], ["M9", 13.139, 20], ["M9", 63.139, 8], ["M9", 63.139, 14], ["M9", 63.139, 20], ["M9", 113.139, 8], ["M9", 113.139, 14], ["M9", 113.139, 20], ["M9", 163.139, 8], ["M9", 163.139, 14], ["M9", 163.139, 20], ["M9", 213.139, 8], ["M9", 213.139, 14], ["M9", 213.139, 20], ["M9", 263.139, 8], ["M9", 263.139, 14], ["M9", 263.139, 20], ["M9", 313.139, 8], ["M9", 313.139, 14], ["M9", 313.139, 20], ["M9", 363.139, 8], ["M9", 363.139, 14], ["M9", 363.139, 20], ["M9", 413.139, 8], ["M9", 413.139, 14], ["M9", 413.139, 20], ["M9", 13.139, 58], ["M9", 13.139, 64], ["M9", 13.139, 70], ["M9", 63.139, 58], ["M9", 63.139, 64], ["M9", 63.139, 70], ["M9", 113.139, 58], ["M9", 113.139, 64], ["M9", 113.139, 70], ["M9", 163.139, 58], ["M9", 163.139, 64], ["M9", 163.139, 70], ["M9", 213.139, 58], ["M9", 213.139, 64], ["M9", 213.139, 70], ["M9", 263.139, 58], ["M9", 263.139, 64], ["M9", 263.139, 70], ["M9", 313.139, 58], ["M9", 313.139, 64], ["M9", 313.139, 70], ["M9", 363.139, 58], ["M9", 363.139, 64], ["M9", 363.139, 70], ["M9", 413.139, 58], ["M9", 413.139, 64], ["M9", 413.139, 70], ["M9", 13.139, 108], ["M9", 13.139, 114], ["M9", 13.139, 120], ["M9", 63.139, 108], ["M9", 63.139, 114], ["M9", 63.139, 120], ["M9", 113.139, 108], ["M9", 113.139, 114], ["M9", 113.139, 120], ["M9", 163.139, 108], ["M9", 163.139, 114], ["M9", 163.139, 120], ["M9", 213.139, 108], ["M9", 213.139, 114], ["M9", 213.139, 120], ["M9", 263.139, 108], ["M9", 263.139, 114], ["M9", 263.139, 120], ["M9", 313.139, 108], ["M9", 313.139, 114], ["M9", 313.139, 120], ["M9", 363.139, 108], ["M9", 363.139, 114], ["M9", 363.139, 120], ["M9", 413.139, 108], ["M9", 413.139, 114], ["M9", 413.139, 120], ["M9", 13.139, 158], ["M9", 13.139, 164], ["M9", 13.139, 170], ["M9", 63.139, 158], ["M9", 63.139, 164], ["M9", 63.139, 170], ["M9", 113.139, 158], ["M9", 113.139, 164], ["M9", 113.139, 170], ["M9", 163.139, 158], ["M9", 163.139, 164], ["M9", 163.139, 170], ["M9", 213.139, 158], ["M9", 213.139, 164], ["M9", 213.139, 170], ["M9", 263.139, 158], ["M9", 263.139, 164], ["M9", 263.139, 170], ["M9", 313.139, 158], ["M9", 313.139, 164], ["M9", 313.139, 170], ["M9", 363.139, 158], ["M9", 363.139, 164], ["M9", 363.139, 170], ["M9", 413.139, 158], ["M9", 413.139, 164], ["M9", 413.139, 170], ["M9", 13.139, 208], ["M9", 13.139, 214], ["M9", 13.139, 220], ["M9", 63.139, 208], ["M9", 63.139, 214], ["M9", 63.139, 220], ["M9", 113.139, 208], ["M9", 113.139, 214], ["M9", 113.139, 220], ["M9", 163.139, 208], ["M9", 163.139, 214], ["M9", 163.139, 220], ["M9", 213.139, 208], ["M9", 213.139, 214], ["M9", 213.139, 220], ["M9", 263.139, 208], ["M9", 263.139, 214], ["M9", 263.139, 220], ["M9", 313.139, 208], ["M9", 313.139, 214], ["M9", 313.139, 220], ["M9", 363.139, 208], ["M9", 363.139, 214], ["M9", 363.139, 220], ["M9", 413.139, 208], ["M9", 413.139, 214], ["M9", 413.139, 220], ["M9", 13.139, 258], ["M9", 13.139, 264], ["M9", 13.139, 270], ["M9", 63.139, 258], ["M9", 63.139, 264], ["M9", 63.139, 270], ["M9", 113.139, 258], ["M9", 113.139, 264], ["M9", 113.139, 270], ["M9", 163.139, 258], ["M9", 163.139, 264], ["M9", 163.139, 270], ["M9", 213.139, 258], ["M9", 213.139, 264], ["M9", 213.139, 270], ["M9", 263.139, 258], ["M9", 263.139, 264], ["M9", 263.139, 270], ["M9", 313.139, 258], ["M9", 313.139, 264], ["M9", 313.139, 270], ["M9", 363.139, 258], ["M9", 363.139, 264], ["M9", 363.139, 270], ["M9", 413.139, 258], ["M9", 413.139, 264], ["M9", 413.139, 270], ["M9", 13.139, 308], ["M9", 13.139, 314], ["M9", 13.139, 320], ["M9", 63.139, 308], ["M9", 63.139, 314], ["M9", 63.139, 320], ["M9", 113.139, 308], ["M9", 113.139, 314], ["M9", 113.139, 320], ["M9", 163.139, 308], ["M9", 163.139, 314], ["M9", 163.139, 320], ["M9", 213.139, 308], ["M9", 213.139, 314], ["M9", 213.139, 320], ["M9", 263.139, 308], ["M9", 263.139, 314], ["M9", 263.139, 320], ["M9", 313.139, 308], ["M9", 313.139, 314], ["M9", 313.139, 320], ["M9", 363.139, 308], ["M9", 363.139, 314], ["M9", 363.139, 320], ["M9", 413.139, 308], ["M9", 413.139, 314], ["M9", 413.139, 320], ["M9", 13.139, 358], ["M9", 13.139, 364], ["M9", 13.139, 370], ["M9", 63.139, 358], ["M9", 63.139, 364], ["M9", 63.139, 370], ["M9", 113.139, 358], ["M9", 113.139, 364], ["M9", 113.139, 370], ["M9", 163.139, 358], ["M9", 163.139, 364], ["M9", 163.139, 370], ["M9", 213.139, 358], ["M9", 213.139, 364], ["M9", 213.139, 370], ["M9", 263.139, 358], ["M9", 263.139, 364], ["M9", 263.139, 370], ["M9", 313.139, 358], ["M9", 313.139, 364], ["M9", 313.139, 370], ["M9", 363.139, 358], ["M9", 363.139, 364], ["M9", 363.139, 370], ["M9", 413.139, 358], ["M9", 413.139, 364], ["M9", 413.139, 370], ["M9", 13.139, 408], ["M9", 13.139, 414], ["M9", 13.139, 420], ["M9", 63.139, 408], ["M9", 63.139, 414], ["M9", 63.139, 420], ["M9", 113.139, 408], ["M9", 113.139, 414], ["M9", 113.139, 420], ["M9", 163.139, 408], ["M9", 163.139, 414], ["M9", 163.139, 420], ["M9", 213.139, 408], ["M9", 213.139, 414], ["M9", 213.139, 420], ["M9", 263.139, 408], ["M9", 263.139, 414], ["M9", 263.139, 420], ["M9", 313.139, 408], ["M9", 313.139, 414], ["M9", 313.139, 420], ["M9", 363.139, 408], ["M9", 363.139, 414], ["M9", 363.139, 420], ["M9", 413.139, 408], ["M9", 413.139, 414], ["M9", 413.139, 420], ["M9", 13.139, 458], ["M9", 13.139, 464], ["M9", 13.139, 470], ["M9", 63.139, 458], ["M9", 63.139, 464], ["M9", 63.139, 470], ["M9", 113.139, 458], ["M9", 113.139, 464], ["M9", 113.139, 470], ["M9", 163.139, 458], ["M9", 163.139, 464], ["M9", 163.139, 470], ["M9", 213.139, 458], ["M9", 213.139, 464], ["M9", 213.139, 470], ["M9", 263.139, 458], ["M9", 263.139, 464], ["M9", 263.139, 470], ["M9", 313.139, 458], ["M9", 313.139, 464], ["M9", 313.139, 470], ["M9", 363.139, 458], ["M9", 363.139, 464], ["M9", 363.139, 470], ["M9", 413.139, 458], ["M9", 413.139, 464], ["M9", 413.139, 470], ["M9", 13.139, 508], ["M9", 13.139, 514], ["M9", 13.139, 520], ["M9", 63.139, 508], ["M9", 63.139, 514], ["M9", 63.139, 520], ["M9", 113.139, 508], ["M9", 113.139, 514], ["M9", 113.139, 520], ["M9", 163.139, 508], ["M9", 163.139, 514], ["M9", 163.139, 520], ["M9", 213.139, 508], ["M9", 213.139, 514], ["M9", 213.139, 520], ["M9", 263.139, 508], ["M9", 263.139, 514], ["M9", 263.139, 520], ["M9", 313.139, 508], ["M9", 313.139, 514], ["M9", 313.139, 520], ["M9", 363.139, 508], ["M9", 363.139, 514], ["M9", 363.139, 520], ["M9", 413.139, 508], ["M9", 413.139, 514], ["M9", 413.139, 520], ["M9", 13.139, 558], ["M9", 13.139, 564], ["M9", 13.139, 570], ["M9", 63.139, 558], ["M9", 63.139, 564], ["M9", 63.139, 570], ["M9", 113.139, 558], ["M9", 113.139, 564], ["M9", 113.139, 570], ["M9", 163.139, 558], ["M9", 163.139, 564], ["M9", 163.139, 570], ["M9", 213.139, 558], ["M9", 213.139, 564], ["M9", 213.139, 570], ["M9", 263.139, 558], ["M9", 263.139, 564], ["M9", 263.139, 570], ["M9", 313.139, 558], ["M9", 313.139, 564], ["M9", 313.139, 570], ["M9", 363.139, 558], ["M9", 363.139, 564], ["M9", 363.139, 570], ["M9", 413.139, 558], ["M9", 413.139, 564], ["M9", 413.139, 570], ["M9", 13.139, 608], ["M9", 13.139, 614], ["M9", 13.139, 620], ["M9", 63.139, 608], ["M9", 63.139, 614], ["M9", 63.139, 620], ["M9", 113.139, 608], ["M9", 113.139, 614], ["M9", 113.139, 620], ["M9", 163.139, 608], ["M9", 163.139, 614], ["M9", 163.139, 620], ["M9", 213.139, 608], ["M9", 213.139, 614], ["M9", 213.139, 620], ["M9", 263.139, 608], ["M9", 263.139, 614], ["M9", 263.139, 620], ["M9", 313.139, 608], ["M9", 313.139, 614], ["M9", 313.139, 620], ["M9", 363.139, 608], ["M9", 363.139, 614], ["M9", 363.139, 620], ["M9", 413.139, 608], ["M9", 413.139, 614], ["M9", 413.139, 620], ["M9", 13.139, 658], ["M9", 13.139, 664], ["M9", 13.139, 670], ["M9", 63.139, 658], ["M9", 63.139, 664], ["M9", 63.139, 670], ["M9", 113.139, 658], ["M9", 113.139, 664], ["M9", 113.139, 670], ["M9", 163.139, 658], ["M9", 163.139, 664], ["M9", 163.139, 670], ["M9", 213.139, 658], ["M9", 213.139, 664], ["M9", 213.139, 670], ["M9", 263.139, 658], ["M9", 263.139, 664], ["M9", 263.139, 670], ["M9", 313.139, 658], ["M9", 313.139, 664], ["M9", 313.139, 670], ["M9", 363.139, 658], ["M9", 363.139, 664], ["M9", 363.139, 670], ["M9", 413.139, 658], ["M9", 413.139, 664], ["M9", 413.139, 670], ["M9", 13.139, 708], ["M9", 13.139, 714], ["M9", 13.139, 720], ["M9", 63.139, 708], ["M9", 63.139, 714], ["M9", 63.139, 720], ["M9", 113.139, 708], ["M9", 113.139, 714], ["M9", 113.139, 720], ["M9", 163.139, 708], ["M9", 163.139, 714], ["M9", 163.139, 720], ["M9", 213.139, 708], ["M9", 213.139, 714], ["M9", 213.139, 720], ["M9", 263.139, 708], ["M9", 263.139, 714], ["M9", 263.139, 720], ["M9", 313.139, 708], ["M9", 313.139, 714], ["M9", 313.139, 720], ["M9", 363.139, 708], ["M9", 363.139, 714], ["M9", 363.139, 720], ["M9", 413.139, 708], ["M9", 413.139, 714], ["M9", 413.139, 720], ["M9", 13.139, 758], ["M9", 13.139, 764], ["M9", 13.139, 770], ["M9", 63.139, 758], ["M9", 63.139, 764], ["M9", 63.139, 770], ["M9", 113.139, 758], ["M9", 113.139, 764], ["M9", 113.139, 770], ["M9", 163.139, 758], ["M9", 163.139, 764], ["M9", 163.139, 770], ["M9", 213.139, 758], ["M9", 213.139, 764], ["M9", 213.139, 770], ["M9", 263.139, 758], ["M9", 263.139, 764], ["M9", 263.139, 770], ["M9", 313.139, 758], ["M9", 313.139, 764], ["M9", 313.139, 770], ["M9", 363.139, 758], ["M9", 363.139, 764], ["M9", 363.139, 770], ["M9", 413.139, 758], ["M9", 413.139, 764], ["M9", 413.139, 770], ["M9", 213.139, 33], ["M9", 213.139, 39], ["M9", 213.139, 45], ["M9", 213.139, 83], ["M9", 213.139, 89], ["M9", 213.139, 95], ["M9", 213.139, 133], ["M9", 213.139, 139], ["M9", 213.139, 145], ["M9", 213.139, 183], ["M9", 213.139, 189], ["M9", 213.139, 195], ["M9", 213.139, 233], ["M9", 213.139, 239], ["M9", 213.139, 245], ["M9", 213.139, 283], ["M9", 213.139, 289], ["M9", 213.139, 295], ["M9", 213.139, 333], ["M9", 213.139, 339], ["M9", 213.139, 345], ["M9", 213.139, 383], ["M9", 213.139, 389], ["M9", 213.139, 395], ["M9", 213.139, 433], ["M9", 213.139, 439], ["M9", 213.139, 445], ["M9", 213.139, 483], ["M9", 213.139, 489], ["M9", 213.139, 495], ["M9", 213.139, 533], ["M9", 213.139, 539], ["M9", 213.139, 545], ["M9", 213.139, 583], ["M9", 213.139, 589], ["M9", 213.139, 595], ["M9", 213.139, 633], ["M9", 213.139, 639], ["M9", 213.139, 645], ["M9", 213.139, 683], ["M9", 213.139, 689], ["M9", 213.139, 695], ["M9", 213.139, 733], ["M9", 213.139, 739], ["M9", 213.139, 745], ["M9", 213.139, 783], ["M9", 213.139, 789], ["M9", 213.139, 795], ["M9", 13.139, 33], ["M9", 13.139, 39], ["M9", 13.139, 45], ["M9", 13.139, 83], ["M9", 13.139, 89], ["M9", 13.139, 95], ["M9", 13.139, 133], ["M9", 13.139, 139], ["M9", 13.139, 145], ["M9", 13.139, 183], ["M9", 13.139, 189], ["M9", 13.139, 195], ["M9", 13.139, 233], ["M9", 13.139, 239], ["M9", 13.139, 245], ["M9", 13.139, 283], ["M9", 13.139, 289], ["M9", 13.139, 295], ["M9", 13.139, 333], ["M9", 13.139, 339], ["M9", 13.139, 345], ["M9", 13.139, 383], ["M9", 13.139, 389], ["M9", 13.139, 395], ["M9", 13.139, 433], ["M9", 13.139, 439], ["M9", 13.139, 445], ["M9", 13.139, 483], ["M9", 13.139, 489], ["M9", 13.139, 495], ["M9", 13.139, 533], ["M9", 13.139, 539], ["M9", 13.139, 545], ["M9", 13.139, 583], ["M9", 13.139, 589], ["M9", 13.139, 595], ["M9", 13.139, 633], ["M9", 13.139, 639], ["M9", 13.139, 645], ["M9", 13.139, 683], ["M9", 13.139, 689], ["M9", 13.139, 695], ["M9", 13.139, 733], ["M9", 13.139, 739], ["M9", 13.139, 745], ["M9", 13.139, 783], ["M9", 13.139, 789], ["M9", 13.139, 795]]
sources.VSS = [["M9", 38.139, 33], ["M9", 38.139, 39], ["M9", 38.139, 45], ["M9", 88.139, 33], ["M9", 88.139, 39], ["M9", 88.139, 45], ["M9", 138.139, 33], ["M9", 138.139, 39], ["M9", 138.139, 45], ["M9", 188.139, 33], ["M9", 188.139, 39], ["M9", 188.139, 45], ["M9", 238.139, 33], ["M9", 238.139, 39], ["M9", 238.139, 45], ["M9", 288.139, 33], ["M9", 288.139, 39], ["M9", 288.139, 45], ["M9", 338.139, 33], ["M9", 338.139, 39], ["M9", 338.139, 45], ["M9", 388.139, 33], ["M9", 388.139, 39], ["M9", 388.139, 45], ["M9", 38.139, 83], ["M9", 38.139, 89], ["M9", 38.139, 95], ["M9", 88.139, 83], ["M9", 88.139, 89], ["M9", 88.139, 95], ["M9", 138.139, 83], ["M9", 138.139, 89], ["M9", 138.139, 95], ["M9", 188.139, 83], ["M9", 188.139, 89], ["M9", 188.139, 95], ["M9", 238.139, 83], ["M9", 238.139, 89], ["M9", 238.139, 95], ["M9", 288.139, 83], ["M9", 288.139, 89], ["M9", 288.139, 95], ["M9", 338.139, 83], ["M9", 338.139, 89], ["M9", 338.139, 95], ["M9", 388.139, 83], ["M9", 388.139, 89], ["M9", 388.139, 95], ["M9", 38.139, 133], ["M9", 38.139, 139], ["M9", 38.139, 145], ["M9", 88.139, 133], ["M9", 88.139, 139], ["M9", 88.139, 145], ["M9", 138.139, 133], ["M9", 138.139, 139], ["M9", 138.139, 145], ["M9", 188.139, 133], ["M9", 188.139, 139], ["M9", 188.139, 145], ["M9", 238.139, 133], ["M9", 238.139, 139], ["M9", 238.139, 145], ["M9", 288.139, 133], ["M9", 288.139, 139], ["M9", 288.139, 145], ["M9", 338.139, 133], ["M9", 338.139, 139], ["M9", 338.139, 145], ["M9", 388.139, 133], ["M9", 388.139, 139], ["M9", 388.139, 145], ["M9", 38.139, 183], ["M9", 38.139, 189], ["M9", 38.139, 195], ["M9", 88.139, 183], ["M9", 88.139, 189], ["M9", 88.139, 195], ["M9", 138.139, 183], ["M9", 138.139, 189], ["M9", 138.139, 195], ["M9", 188.139, 183], ["M9", 188.139, 189], ["M9", 188.139, 195], ["M9", 238.139, 183], ["M9", 238.139, 189], ["M9", 238.139, 195], ["M9", 288.139, 183], ["M9", 288.139, 189], ["M9", 288.139, 195], ["M9", 338.139, 183], ["M9", 338.139, 189], ["M9", 338.139, 195], ["M9", 388.139, 183], ["M9", 388.139, 189], ["M9", 388.139, 195], ["M9", 38.139, 233], ["M9", 38.139, 239], ["M9", 38.139, 245], ["M9", 88.139, 233], ["M9", 88.139, 239], ["M9", 88.139, 245], ["M9", 138.139, 233], ["M9", 138.139, 239], ["M9", 138.139, 245], ["M9", 188.139, 233], ["M9", 188.139, 239], ["M9", 188.139, 245], ["M9", 238.139, 233], ["M9", 238.139, 239], ["M9", 238.139, 245], ["M9", 288.139, 233], ["M9", 288.139, 239], ["M9", 288.139, 245], ["M9", 338.139, 233], ["M9", 338.139, 239], ["M9", 338.139, 245], ["M9", 388.139, 233], ["M9", 388.139, 239], ["M9", 388.139, 245], ["M9", 38.139, 283], ["M9", 38.139, 289], ["M9", 38.139, 295], ["M9", 88.139, 283], ["M9", 88.139, 289], ["M9", 88.139, 295], ["M9", 138.139, 283], ["M9", 138.139, 289], ["M9", 138.139, 295], ["M9", 188.139, 283], ["M9", 188.139, 289], ["M9", 188.139, 295], ["M9", 238.139, 283], ["M9", 238.139, 289], ["M9", 238.139, 295], ["M9", 288.139, 283], ["M9", 288.139, 289], ["M9", 288.139, 295], ["M9", 338.139, 283], ["M9", 338.139, 289], ["M9", 338.139, 295], ["M9", 388.139, 283], ["M9", 388.139, 289], ["M9", 388.139, 295], ["M9", 38.139, 333], ["M9", 38.139, 339], ["M9", 38.139, 345], ["M9", 88.139, 333], ["M9", 88.139, 339], ["M9", 88.139, 345], ["M9", 138.139, 333], ["M9", 138.139, 339], ["M9", 138.139, 345], ["M9", 188.139, 333], ["M9", 188.139, 339], ["M9", 188.139, 345], ["M9", 238.139, 333], ["M9", 238.139, 339], ["M9", 238.139, 345], ["M9", 288.139, 333], ["M9", 288.139, 339], ["M9", 288.139, 345], ["M9", 338.139, 333], ["M9", 338.139, 339], ["M9", 338.139, 345], ["M9", 388.139, 333], ["M9", 388.139, 339], ["M9", 388.139, 345], ["M9", 38.139, 383], ["M9", 38.139, 389], ["M9", 38.139, 395], ["M9", 88.139, 383], ["M9", 88.139, 389], ["M9", 88.139, 395], ["M9", 138.139, 383], ["M9", 138.139, 389], ["M9", 138.139, 395], ["M9", 188.139, 383], ["M9", 188.139, 389], ["M9", 188.139, 395], ["M9", 238.139, 383], ["M9", 238.139, 389], ["M9", 238.139, 395], ["M9", 288.139, 383], ["M9", 288.139, 389], ["M9", 288.139, 395], ["M9", 338.139, 383], ["M9", 338.139, 389], ["M9", 338.139, 395], ["M9", 388.139, 383], ["M9", 388.139, 389], ["M9", 388.139, 395], ["M9", 38.139, 433], ["M9", 38.139, 439], ["M9", 38.139, 445], ["M9", 88.139, 433], ["M9", 88.139, 439], ["M9", 88.139, 445], ["M9", 138.139, 433], ["M9", 138.139, 439], ["M9", 138.139, 445], ["M9", 188.139, 433], ["M9", 188.139, 439], ["M9", 188.139, 445], ["M9", 238.139, 433], ["M9", 238.139, 439], ["M9", 238.139, 445], ["M9", 288.139, 433], ["M9", 288.139, 439], ["M9", 288.139, 445], ["M9", 338.139, 433], ["M9", 338.139, 439], ["M9", 338.139, 445], ["M9", 388.139, 433], ["M9", 388.139, 439], ["M9", 388.139, 445], ["M9", 38.139, 483], ["M9", 38.139, 489], ["M9", 38.139, 495], ["M9", 88.139, 483], ["M9", 88.139, 489], ["M9", 88.139, 495], ["M9", 138.139, 483], ["M9", 138.139, 489], ["M9", 138.139, 495], ["M9", 188.139, 483], ["M9", 188.139, 489], ["M9", 188.139, 495], ["M9", 238.139, 483], ["M9", 238.139, 489], ["M9", 238.139, 495], ["M9", 288.139, 483], ["M9", 288.139, 489], ["M9", 288.139, 495], ["M9", 338.139, 483], ["M9", 338.139, 489], ["M9", 338.139, 495], ["M9", 388.139, 483], ["M9", 388.139, 489], ["M9", 388.139, 495], ["M9", 38.139, 533], ["M9", 38.139, 539], ["M9", 38.139, 545], ["M9", 88.139, 533], ["M9", 88.139, 539], ["M9", 88.139, 545], ["M9", 138.139, 533], ["M9", 138.139, 539], ["M9", 138.139, 545], ["M9", 188.139, 533], ["M9", 188.139, 539], ["M9", 188.139, 545], ["M9", 238.139, 533], ["M9", 238.139, 539], ["M9", 238.139, 545], ["M9", 288.139, 533], ["M9", 288.139, 539], ["M9", 288.139, 545], ["M9", 338.139, 533], ["M9", 338.139, 539], ["M9", 338.139, 545], ["M9", 388.139, 533], ["M9", 388.139, 539], ["M9", 388.139, 545], ["M9", 38.139, 583], ["M9", 38.139, 589], ["M9", 38.139, 595], ["M9", 88.139, 583], ["M9", 88.139, 589], ["M9", 88.139, 595], ["M9", 138.139, 583], ["M9", 138.139, 589], ["M9", 138.139, 595], ["M9", 188.139, 583], ["M9", 188.139, 589], ["M9", 188.139, 595], ["M9", 238.139, 583], ["M9", 238.139, 589], ["M9", 238.139, 595], ["M9", 288.139, 583], ["M9", 288.139, 589], ["M9", 288.139, 595], ["M9", 338.139, 583], ["M9", 338.139, 589], ["M9", 338.139, 595], ["M9", 388.139, 583], ["M9", 388.139, 589], ["M9", 388.139, 595], ["M9", 38.139, 633], ["M9", 38.139, 639], ["M9", 38.139, 645], ["M9", 88.139, 633], ["M9", 88.139, 639], ["M9", 88.139, 645], ["M9", 138.139, 633], ["M9", 138.139, 639], ["M9", 138.139, 645], ["M9", 188.139, 633], ["M9", 188.139, 639], ["M9", 188.139, 645], ["M9", 238.139, 633], ["M9", 238.139, 639], ["M9", 238.139, 645], ["M9", 288.139, 633], ["M9", 288.139, 639], ["M9", 288.139, 645], ["M9", 338.139, 633], ["M9", 338.139, 639], ["M9", 338.139, 645], ["M9", 388.139, 633], ["M9", 388.139, 639], ["M9", 388.139, 645], ["M9", 38.139, 683], ["M9", 38.139, 689], ["M9", 38.139, 695], ["M9", 88.139, 683], ["M9", 88.139, 689], ["M9", 88.139, 695], ["M9", 138.139, 683], ["M9", 138.139, 689], ["M9", 138.139, 695], ["M9", 188.139, 683], ["M9", 188.139, 689], ["M9", 188.139, 695], ["M9", 238.139, 683], ["M9", 238.139, 689], ["M9", 238.139, 695], ["M9", 288.139, 683], ["M9", 288.139, 689], ["M9", 288.139, 695], ["M9", 338.139, 683], ["M9", 338.139, 689], ["M9", 338.139, 695], ["M9", 388.139, 683], ["M9", 388.139, 689], ["M9", 388.139, 695], ["M9", 38.139, 733], ["M9", 38.139, 739], ["M9", 38.139, 745], ["M9", 88.139, 733], ["M9", 88.139, 739], ["M9", 88.139, 745], ["M9", 138.139, 733], ["M9", 138.139, 739], ["M9", 138.139, 745], ["M9", 188.139, 733], ["M9", 188.139, 739], ["M9", 188.139, 745], ["M9", 238.139, 733], ["M9", 238.139, 739], ["M9", 238.139, 745], ["M9", 288.139, 733], ["M9", 288.139, 739], ["M9", 288.139, 745], ["M9", 338.139, 733], ["M9", 338.139, 739], ["M9", 338.139, 745], ["M9", 388.139, 733], ["M9", 388.139, 739], ["M9", 388.139, 745], ["M9", 38.139, 783], ["M9", 38.139, 789], ["M9", 38.139, 795], ["M9", 88.139, 783], ["M9", 88.139, 789], ["M9", 88.139, 795], ["M9", 138.139, 783], ["M9", 138.139, 789], ["M9", 138.139, 795], ["M9", 188.139, 783], ["M9", 188.139, 789], ["M9", 188.139, 795], ["M9", 238.139, 783], ["M9", 238.139, 789], ["M9", 238.139, 795], ["M9", 288.139, 783], ["M9", 288.139, 789], ["M9", 288.139, 795], ["M9", 338.139, 783], ["M9", 338.139, 789], ["M9", 338.139, 795], ["M9", 388.139, 783], ["M9", 388.139, 789], ["M9", 388.139, 795], ["M9", 238.139, 8], ["M9", 238.139, 14], ["M9", 238.139, 20], ["M9", 238.139, 58], ["M9", 238.139, 64], ["M9", 238.139, 70], ["M9", 238.139, 108], ["M9", 238.139, 114], ["M9", 238.139, 120], ["M9", 238.139, 158], ["M9", 238.139, 164], ["M9", 238.139, 170], ["M9", 238.139, 208], ["M9", 238.139, 214], ["M9", 238.139, 220], ["M9", 238.139, 258], ["M9", 238.139, 264], ["M9", 238.139, 270], ["M9", 238.139, 308], ["M9", 238.139, 314], ["M9", 238.139, 320], ["M9", 238.139, 358], ["M9", 238.139, 364], ["M9", 238.139, 370], ["M9", 238.139, 408], ["M9", 238.139, 414], ["M9", 238.139, 420], ["M9", 238.139, 458], ["M9", 238.139, 464], ["M9", 238.139, 470], ["M9", 238.139, 508], ["M9", 238.139, 514], ["M9", 238.139, 520], ["M9", 238.139, 558], ["M9", 238.139, 564], ["M9", 238.139, 570], ["M9", 238.139, 608], ["M9", 238.139, 614], ["M9", 238.139, 620], ["M9", 238.139, 658], ["M9", 238.139, 664], ["M9", 238.139, 670], ["M9", 238.139, 708], ["M9", 238.139, 714], ["M9", 238.139, 720], ["M9", 238.139, 758], ["M9", 238.139, 764], ["M9", 238.139, 770], ["M9", 38.139, 8], ["M9", 38.139, 14], ["M9", 38.139, 20], ["M9", 38.139, 58], ["M9", 38.139, 64], ["M9", 38.139, 70], ["M9", 38.139, 108], ["M9", 38.139, 114], ["M9", 38.139, 120], ["M9", 38.139, 158], ["M9", 38.139, 164], ["M9", 38.139, 170], ["M9", 38.139, 208], ["M9", 38.139, 214], ["M9", 38.139, 220], ["M9", 38.139, 258], ["M9", 38.139, 264], ["M9", 38.139, 270], ["M9", 38.139, 308], ["M9", 38.139, 314], ["M9", 38.139, 320], ["M9", 38.139, 358], ["M9", 38.139, 364], ["M9", 38.139, 370], ["M9", 38.139, 408], ["M9", 38.139, 414], ["M9", 38.139, 420], ["M9", 38.139, 458], ["M9", 38.139, 464], ["M9", 38.139, 470], ["M9", 38.139, 508], ["M9", 38.139, 514], ["M9", 38.139, 520], ["M9", 38.139, 558], ["M9", 38.139, 564], ["M9", 38.139, 570], ["M9", 38.139, 608], ["M9", 38.139, 614], ["M9", 38.139, 620], ["M9", 38.139, 658], ["M9", 38.139, 664], ["M9", 38.139, 670], ["M9", 38.139, 708], ["M9", 38.139, 714], ["M9", 38.139, 720], ["M9", 38.139, 758], ["M9", 38.139, 764], ["M9", 38.139, 770]]

# The hardened partition, four copies
[[macro]]
name = "psb_partition"
lef = "build/psb_partition/psb_partition.lef"
gds = "build/psb_partition/final.gds"
lib = { slow = "build/psb_partition/psb_partition_slow.lib", typical = "build/psb_partition/psb_partition_typical.lib", fast = "build/psb_partition/psb_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/laumontite_psb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laumontite_psb_shift.sdc"]

# Drivers and loads at the die edge
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports in functional mode: the partition's 500 ps less the top's wire
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]

# Scan shift: the tester's clocks, every port at 30% of them
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request"]
reason = "four-phase request from apb_clk, two flops in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge"]
reason = "four-phase acknowledge from core_clk, two flops in apb_clk"

[[crossing]]
scheme = "reset"
from = ["core_reset_n"]
reason = "the core logic's reset, caught in apb_clk by a reset synchronizer that asserts at once and releases after two apb_clk edges, so that even a short core reset is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.u_core_reset_sync.sync_out"]
reason = "the bridge's view of the core reset, back into core_clk through two flops; the register file clears its reset flag only after it sees this and the request low"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.address", "u_apb_bridge.write", "u_apb_bridge.write_data"]
reason = "held while the request is up; the core acts on them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_data", "u_apb_regs.error"]
reason = "held while the acknowledge is up; the bridge loads them only after the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside pins, each asserted at once and released through psb_reset_sync in its own clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers hold no scan flop, so shift keeps the functional structure"

# The command word's column (bits 35:24) is zero for a whole page, and the
# three opcodes 80h, 11h and 10h leave bits 41, 42, 43, 45 and 46 low; the top
# ties these ports, since the partitions' constant pins carry no timing arc
[[allow]]
what = "constant_output"
names = ["ch0_cmd[24]", "ch0_cmd[25]", "ch0_cmd[26]", "ch0_cmd[27]", "ch0_cmd[28]", "ch0_cmd[29]", "ch0_cmd[30]", "ch0_cmd[31]", "ch0_cmd[32]", "ch0_cmd[33]", "ch0_cmd[34]", "ch0_cmd[35]", "ch0_cmd[41]", "ch0_cmd[42]", "ch0_cmd[43]", "ch0_cmd[45]", "ch0_cmd[46]", "ch1_cmd[24]", "ch1_cmd[25]", "ch1_cmd[26]", "ch1_cmd[27]", "ch1_cmd[28]", "ch1_cmd[29]", "ch1_cmd[30]", "ch1_cmd[31]", "ch1_cmd[32]", "ch1_cmd[33]", "ch1_cmd[34]", "ch1_cmd[35]", "ch1_cmd[41]", "ch1_cmd[42]", "ch1_cmd[43]", "ch1_cmd[45]", "ch1_cmd[46]", "ch2_cmd[24]", "ch2_cmd[25]", "ch2_cmd[26]", "ch2_cmd[27]", "ch2_cmd[28]", "ch2_cmd[29]", "ch2_cmd[30]", "ch2_cmd[31]", "ch2_cmd[32]", "ch2_cmd[33]", "ch2_cmd[34]", "ch2_cmd[35]", "ch2_cmd[41]", "ch2_cmd[42]", "ch2_cmd[43]", "ch2_cmd[45]", "ch2_cmd[46]", "ch3_cmd[24]", "ch3_cmd[25]", "ch3_cmd[26]", "ch3_cmd[27]", "ch3_cmd[28]", "ch3_cmd[29]", "ch3_cmd[30]", "ch3_cmd[31]", "ch3_cmd[32]", "ch3_cmd[33]", "ch3_cmd[34]", "ch3_cmd[35]", "ch3_cmd[41]", "ch3_cmd[42]", "ch3_cmd[43]", "ch3_cmd[45]", "ch3_cmd[46]", "ch4_cmd[24]", "ch4_cmd[25]", "ch4_cmd[26]", "ch4_cmd[27]", "ch4_cmd[28]", "ch4_cmd[29]", "ch4_cmd[30]", "ch4_cmd[31]", "ch4_cmd[32]", "ch4_cmd[33]", "ch4_cmd[34]", "ch4_cmd[35]", "ch4_cmd[41]", "ch4_cmd[42]", "ch4_cmd[43]", "ch4_cmd[45]", "ch4_cmd[46]", "ch5_cmd[24]", "ch5_cmd[25]", "ch5_cmd[26]", "ch5_cmd[27]", "ch5_cmd[28]", "ch5_cmd[29]", "ch5_cmd[30]", "ch5_cmd[31]", "ch5_cmd[32]", "ch5_cmd[33]", "ch5_cmd[34]", "ch5_cmd[35]", "ch5_cmd[41]", "ch5_cmd[42]", "ch5_cmd[43]", "ch5_cmd[45]", "ch5_cmd[46]", "ch6_cmd[24]", "ch6_cmd[25]", "ch6_cmd[26]", "ch6_cmd[27]", "ch6_cmd[28]", "ch6_cmd[29]", "ch6_cmd[30]", "ch6_cmd[31]", "ch6_cmd[32]", "ch6_cmd[33]", "ch6_cmd[34]", "ch6_cmd[35]", "ch6_cmd[41]", "ch6_cmd[42]", "ch6_cmd[43]", "ch6_cmd[45]", "ch6_cmd[46]", "ch7_cmd[24]", "ch7_cmd[25]", "ch7_cmd[26]", "ch7_cmd[27]", "ch7_cmd[28]", "ch7_cmd[29]", "ch7_cmd[30]", "ch7_cmd[31]", "ch7_cmd[32]", "ch7_cmd[33]", "ch7_cmd[34]", "ch7_cmd[35]", "ch7_cmd[41]", "ch7_cmd[42]", "ch7_cmd[43]", "ch7_cmd[45]", "ch7_cmd[46]"]
reason = "command word bits that the interface specification fixes at 0"

# Inputs that the design does not need
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "host_desc_data[49]", "host_desc_data[50]", "host_desc_data[51]", "host_desc_data[52]", "host_desc_data[53]", "host_desc_data[54]", "host_desc_data[55]", "host_desc_data[56]", "host_desc_data[57]", "host_desc_data[58]", "host_desc_data[59]", "host_desc_data[60]", "host_desc_data[61]", "host_desc_data[62]", "host_desc_data[63]"]
reason = "the descriptor's reserved bits 63:49 and the write data above the widest register field (bit 22) are ignored, as the interface specification says; the bridge starts an access on psel and ends it through its own handshake, so penable carries nothing it needs"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"
