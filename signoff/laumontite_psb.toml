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
sources.VDD = [["M9", 40, 8], ["M9", 40, 14], ["M9", 40, 20], ["M9", 90, 8], ["M9", 90, 14], ["M9", 90, 20], ["M9", 140, 8], ["M9", 140, 14], ["M9", 140, 20], ["M9", 190, 8], ["M9", 190, 14], ["M9", 190, 20], ["M9", 240, 8], ["M9", 240, 14], ["M9", 240, 20], ["M9", 290, 8], ["M9", 290, 14], ["M9", 290, 20], ["M9", 340, 8], ["M9", 340, 14], ["M9", 340, 20], ["M9", 40, 58], ["M9", 40, 64], ["M9", 40, 70], ["M9", 90, 58], ["M9", 90, 64], ["M9", 90, 70], ["M9", 140, 58], ["M9", 140, 64], ["M9", 140, 70], ["M9", 190, 58], ["M9", 190, 64], ["M9", 190, 70], ["M9", 240, 58], ["M9", 240, 64], ["M9", 240, 70], ["M9", 290, 58], ["M9", 290, 64], ["M9", 290, 70], ["M9", 340, 58], ["M9", 340, 64], ["M9", 340, 70], ["M9", 40, 108], ["M9", 40, 114], ["M9", 40, 120], ["M9", 90, 108], ["M9", 90, 114], ["M9", 90, 120], ["M9", 140, 108], ["M9", 140, 114], ["M9", 140, 120], ["M9", 190, 108], ["M9", 190, 114], ["M9", 190, 120], ["M9", 240, 108], ["M9", 240, 114], ["M9", 240, 120], ["M9", 290, 108], ["M9", 290, 114], ["M9", 290, 120], ["M9", 340, 108], ["M9", 340, 114], ["M9", 340, 120], ["M9", 40, 158], ["M9", 40, 164], ["M9", 40, 170], ["M9", 90, 158], ["M9", 90, 164], ["M9", 90, 170], ["M9", 140, 158], ["M9", 140, 164], ["M9", 140, 170], ["M9", 190, 158], ["M9", 190, 164], ["M9", 190, 170], ["M9", 240, 158], ["M9", 240, 164], ["M9", 240, 170], ["M9", 290, 158], ["M9", 290, 164], ["M9", 290, 170], ["M9", 340, 158], ["M9", 340, 164], ["M9", 340, 170], ["M9", 40, 208], ["M9", 40, 214], ["M9", 40, 220], ["M9", 90, 208], ["M9", 90, 214], ["M9", 90, 220], ["M9", 140, 208], ["M9", 140, 214], ["M9", 140, 220], ["M9", 190, 208], ["M9", 190, 214], ["M9", 190, 220], ["M9", 240, 208], ["M9", 240, 214], ["M9", 240, 220], ["M9", 290, 208], ["M9", 290, 214], ["M9", 290, 220], ["M9", 340, 208], ["M9", 340, 214], ["M9", 340, 220], ["M9", 40, 258], ["M9", 40, 264], ["M9", 40, 270], ["M9", 90, 258], ["M9", 90, 264], ["M9", 90, 270], ["M9", 140, 258], ["M9", 140, 264], ["M9", 140, 270], ["M9", 190, 258], ["M9", 190, 264], ["M9", 190, 270], ["M9", 240, 258], ["M9", 240, 264], ["M9", 240, 270], ["M9", 290, 258], ["M9", 290, 264], ["M9", 290, 270], ["M9", 340, 258], ["M9", 340, 264], ["M9", 340, 270], ["M9", 40, 308], ["M9", 40, 314], ["M9", 40, 320], ["M9", 90, 308], ["M9", 90, 314], ["M9", 90, 320], ["M9", 140, 308], ["M9", 140, 314], ["M9", 140, 320], ["M9", 190, 308], ["M9", 190, 314], ["M9", 190, 320], ["M9", 240, 308], ["M9", 240, 314], ["M9", 240, 320], ["M9", 290, 308], ["M9", 290, 314], ["M9", 290, 320], ["M9", 340, 308], ["M9", 340, 314], ["M9", 340, 320], ["M9", 40, 358], ["M9", 40, 364], ["M9", 40, 370], ["M9", 90, 358], ["M9", 90, 364], ["M9", 90, 370], ["M9", 140, 358], ["M9", 140, 364], ["M9", 140, 370], ["M9", 190, 358], ["M9", 190, 364], ["M9", 190, 370], ["M9", 240, 358], ["M9", 240, 364], ["M9", 240, 370], ["M9", 290, 358], ["M9", 290, 364], ["M9", 290, 370], ["M9", 340, 358], ["M9", 340, 364], ["M9", 340, 370], ["M9", 40, 408], ["M9", 40, 414], ["M9", 40, 420], ["M9", 90, 408], ["M9", 90, 414], ["M9", 90, 420], ["M9", 140, 408], ["M9", 140, 414], ["M9", 140, 420], ["M9", 190, 408], ["M9", 190, 414], ["M9", 190, 420], ["M9", 240, 408], ["M9", 240, 414], ["M9", 240, 420], ["M9", 290, 408], ["M9", 290, 414], ["M9", 290, 420], ["M9", 340, 408], ["M9", 340, 414], ["M9", 340, 420], ["M9", 40, 458], ["M9", 40, 464], ["M9", 40, 470], ["M9", 90, 458], ["M9", 90, 464], ["M9", 90, 470], ["M9", 140, 458], ["M9", 140, 464], ["M9", 140, 470], ["M9", 190, 458], ["M9", 190, 464], ["M9", 190, 470], ["M9", 240, 458], ["M9", 240, 464], ["M9", 240, 470], ["M9", 290, 458], ["M9", 290, 464], ["M9", 290, 470], ["M9", 340, 458], ["M9", 340, 464], ["M9", 340, 470], ["M9", 40, 508], ["M9", 40, 514], ["M9", 40, 520], ["M9", 90, 508], ["M9", 90, 514], ["M9", 90, 520], ["M9", 140, 508], ["M9", 140, 514], ["M9", 140, 520], ["M9", 190, 508], ["M9", 190, 514], ["M9", 190, 520], ["M9", 240, 508], ["M9", 240, 514], ["M9", 240, 520], ["M9", 290, 508], ["M9", 290, 514], ["M9", 290, 520], ["M9", 340, 508], ["M9", 340, 514], ["M9", 340, 520], ["M9", 40, 558], ["M9", 40, 564], ["M9", 40, 570], ["M9", 90, 558], ["M9", 90, 564], ["M9", 90, 570], ["M9", 140, 558], ["M9", 140, 564], ["M9", 140, 570], ["M9", 190, 558], ["M9", 190, 564], ["M9", 190, 570], ["M9", 240, 558], ["M9", 240, 564], ["M9", 240, 570], ["M9", 290, 558], ["M9", 290, 564], ["M9", 290, 570], ["M9", 340, 558], ["M9", 340, 564], ["M9", 340, 570], ["M9", 40, 608], ["M9", 40, 614], ["M9", 40, 620], ["M9", 90, 608], ["M9", 90, 614], ["M9", 90, 620], ["M9", 140, 608], ["M9", 140, 614], ["M9", 140, 620], ["M9", 190, 608], ["M9", 190, 614], ["M9", 190, 620], ["M9", 240, 608], ["M9", 240, 614], ["M9", 240, 620], ["M9", 290, 608], ["M9", 290, 614], ["M9", 290, 620], ["M9", 340, 608], ["M9", 340, 614], ["M9", 340, 620], ["M9", 40, 658], ["M9", 40, 664], ["M9", 40, 670], ["M9", 90, 658], ["M9", 90, 664], ["M9", 90, 670], ["M9", 140, 658], ["M9", 140, 664], ["M9", 140, 670], ["M9", 190, 658], ["M9", 190, 664], ["M9", 190, 670], ["M9", 240, 658], ["M9", 240, 664], ["M9", 240, 670], ["M9", 290, 658], ["M9", 290, 664], ["M9", 290, 670], ["M9", 340, 658], ["M9", 340, 664], ["M9", 340, 670], ["M9", 40, 708], ["M9", 40, 714], ["M9", 40, 720], ["M9", 90, 708], ["M9", 90, 714], ["M9", 90, 720], ["M9", 140, 708], ["M9", 140, 714], ["M9", 140, 720], ["M9", 190, 708], ["M9", 190, 714], ["M9", 190, 720], ["M9", 240, 708], ["M9", 240, 714], ["M9", 240, 720], ["M9", 290, 708], ["M9", 290, 714], ["M9", 290, 720], ["M9", 340, 708], ["M9", 340, 714], ["M9", 340, 720], ["M9", 40, 758], ["M9", 40, 764], ["M9", 40, 770], ["M9", 90, 758], ["M9", 90, 764], ["M9", 90, 770], ["M9", 140, 758], ["M9", 140, 764], ["M9", 140, 770], ["M9", 190, 758], ["M9", 190, 764], ["M9", 190, 770], ["M9", 240, 758], ["M9", 240, 764], ["M9", 240, 770], ["M9", 290, 758], ["M9", 290, 764], ["M9", 290, 770], ["M9", 340, 758], ["M9", 340, 764], ["M9", 340, 770], ["M9", 40, 808], ["M9", 40, 814], ["M9", 40, 820], ["M9", 90, 808], ["M9", 90, 814], ["M9", 90, 820], ["M9", 140, 808], ["M9", 140, 814], ["M9", 140, 820], ["M9", 190, 808], ["M9", 190, 814], ["M9", 190, 820], ["M9", 240, 808], ["M9", 240, 814], ["M9", 240, 820], ["M9", 290, 808], ["M9", 290, 814], ["M9", 290, 820], ["M9", 340, 808], ["M9", 340, 814], ["M9", 340, 820], ["M9", 40, 858], ["M9", 40, 864], ["M9", 40, 870], ["M9", 90, 858], ["M9", 90, 864], ["M9", 90, 870], ["M9", 140, 858], ["M9", 140, 864], ["M9", 140, 870], ["M9", 190, 858], ["M9", 190, 864], ["M9", 190, 870], ["M9", 240, 858], ["M9", 240, 864], ["M9", 240, 870], ["M9", 290, 858], ["M9", 290, 864], ["M9", 290, 870], ["M9", 340, 858], ["M9", 340, 864], ["M9", 340, 870], ["M9", 40, 33], ["M9", 40, 39], ["M9", 40, 45], ["M9", 40, 83], ["M9", 40, 89], ["M9", 40, 95], ["M9", 40, 133], ["M9", 40, 139], ["M9", 40, 145], ["M9", 40, 183], ["M9", 40, 189], ["M9", 40, 195], ["M9", 40, 233], ["M9", 40, 239], ["M9", 40, 245], ["M9", 40, 283], ["M9", 40, 289], ["M9", 40, 295], ["M9", 40, 333], ["M9", 40, 339], ["M9", 40, 345], ["M9", 40, 383], ["M9", 40, 389], ["M9", 40, 395], ["M9", 40, 433], ["M9", 40, 439], ["M9", 40, 445], ["M9", 40, 483], ["M9", 40, 489], ["M9", 40, 495], ["M9", 40, 533], ["M9", 40, 539], ["M9", 40, 545], ["M9", 40, 583], ["M9", 40, 589], ["M9", 40, 595], ["M9", 40, 633], ["M9", 40, 639], ["M9", 40, 645], ["M9", 40, 683], ["M9", 40, 689], ["M9", 40, 695], ["M9", 40, 733], ["M9", 40, 739], ["M9", 40, 745], ["M9", 40, 783], ["M9", 40, 789], ["M9", 40, 795], ["M9", 40, 833], ["M9", 40, 839], ["M9", 40, 845], ["M9", 40, 883], ["M9", 40, 889], ["M9", 40, 895]]
sources.VSS = [["M9", 15, 33], ["M9", 15, 39], ["M9", 15, 45], ["M9", 65, 33], ["M9", 65, 39], ["M9", 65, 45], ["M9", 115, 33], ["M9", 115, 39], ["M9", 115, 45], ["M9", 165, 33], ["M9", 165, 39], ["M9", 165, 45], ["M9", 215, 33], ["M9", 215, 39], ["M9", 215, 45], ["M9", 265, 33], ["M9", 265, 39], ["M9", 265, 45], ["M9", 315, 33], ["M9", 315, 39], ["M9", 315, 45], ["M9", 365, 33], ["M9", 365, 39], ["M9", 365, 45], ["M9", 15, 83], ["M9", 15, 89], ["M9", 15, 95], ["M9", 65, 83], ["M9", 65, 89], ["M9", 65, 95], ["M9", 115, 83], ["M9", 115, 89], ["M9", 115, 95], ["M9", 165, 83], ["M9", 165, 89], ["M9", 165, 95], ["M9", 215, 83], ["M9", 215, 89], ["M9", 215, 95], ["M9", 265, 83], ["M9", 265, 89], ["M9", 265, 95], ["M9", 315, 83], ["M9", 315, 89], ["M9", 315, 95], ["M9", 365, 83], ["M9", 365, 89], ["M9", 365, 95], ["M9", 15, 133], ["M9", 15, 139], ["M9", 15, 145], ["M9", 65, 133], ["M9", 65, 139], ["M9", 65, 145], ["M9", 115, 133], ["M9", 115, 139], ["M9", 115, 145], ["M9", 165, 133], ["M9", 165, 139], ["M9", 165, 145], ["M9", 215, 133], ["M9", 215, 139], ["M9", 215, 145], ["M9", 265, 133], ["M9", 265, 139], ["M9", 265, 145], ["M9", 315, 133], ["M9", 315, 139], ["M9", 315, 145], ["M9", 365, 133], ["M9", 365, 139], ["M9", 365, 145], ["M9", 15, 183], ["M9", 15, 189], ["M9", 15, 195], ["M9", 65, 183], ["M9", 65, 189], ["M9", 65, 195], ["M9", 115, 183], ["M9", 115, 189], ["M9", 115, 195], ["M9", 165, 183], ["M9", 165, 189], ["M9", 165, 195], ["M9", 215, 183], ["M9", 215, 189], ["M9", 215, 195], ["M9", 265, 183], ["M9", 265, 189], ["M9", 265, 195], ["M9", 315, 183], ["M9", 315, 189], ["M9", 315, 195], ["M9", 365, 183], ["M9", 365, 189], ["M9", 365, 195], ["M9", 15, 233], ["M9", 15, 239], ["M9", 15, 245], ["M9", 65, 233], ["M9", 65, 239], ["M9", 65, 245], ["M9", 115, 233], ["M9", 115, 239], ["M9", 115, 245], ["M9", 165, 233], ["M9", 165, 239], ["M9", 165, 245], ["M9", 215, 233], ["M9", 215, 239], ["M9", 215, 245], ["M9", 265, 233], ["M9", 265, 239], ["M9", 265, 245], ["M9", 315, 233], ["M9", 315, 239], ["M9", 315, 245], ["M9", 365, 233], ["M9", 365, 239], ["M9", 365, 245], ["M9", 15, 283], ["M9", 15, 289], ["M9", 15, 295], ["M9", 65, 283], ["M9", 65, 289], ["M9", 65, 295], ["M9", 115, 283], ["M9", 115, 289], ["M9", 115, 295], ["M9", 165, 283], ["M9", 165, 289], ["M9", 165, 295], ["M9", 215, 283], ["M9", 215, 289], ["M9", 215, 295], ["M9", 265, 283], ["M9", 265, 289], ["M9", 265, 295], ["M9", 315, 283], ["M9", 315, 289], ["M9", 315, 295], ["M9", 365, 283], ["M9", 365, 289], ["M9", 365, 295], ["M9", 15, 333], ["M9", 15, 339], ["M9", 15, 345], ["M9", 65, 333], ["M9", 65, 339], ["M9", 65, 345], ["M9", 115, 333], ["M9", 115, 339], ["M9", 115, 345], ["M9", 165, 333], ["M9", 165, 339], ["M9", 165, 345], ["M9", 215, 333], ["M9", 215, 339], ["M9", 215, 345], ["M9", 265, 333], ["M9", 265, 339], ["M9", 265, 345], ["M9", 315, 333], ["M9", 315, 339], ["M9", 315, 345], ["M9", 365, 333], ["M9", 365, 339], ["M9", 365, 345], ["M9", 15, 383], ["M9", 15, 389], ["M9", 15, 395], ["M9", 65, 383], ["M9", 65, 389], ["M9", 65, 395], ["M9", 115, 383], ["M9", 115, 389], ["M9", 115, 395], ["M9", 165, 383], ["M9", 165, 389], ["M9", 165, 395], ["M9", 215, 383], ["M9", 215, 389], ["M9", 215, 395], ["M9", 265, 383], ["M9", 265, 389], ["M9", 265, 395], ["M9", 315, 383], ["M9", 315, 389], ["M9", 315, 395], ["M9", 365, 383], ["M9", 365, 389], ["M9", 365, 395], ["M9", 15, 433], ["M9", 15, 439], ["M9", 15, 445], ["M9", 65, 433], ["M9", 65, 439], ["M9", 65, 445], ["M9", 115, 433], ["M9", 115, 439], ["M9", 115, 445], ["M9", 165, 433], ["M9", 165, 439], ["M9", 165, 445], ["M9", 215, 433], ["M9", 215, 439], ["M9", 215, 445], ["M9", 265, 433], ["M9", 265, 439], ["M9", 265, 445], ["M9", 315, 433], ["M9", 315, 439], ["M9", 315, 445], ["M9", 365, 433], ["M9", 365, 439], ["M9", 365, 445], ["M9", 15, 483], ["M9", 15, 489], ["M9", 15, 495], ["M9", 65, 483], ["M9", 65, 489], ["M9", 65, 495], ["M9", 115, 483], ["M9", 115, 489], ["M9", 115, 495], ["M9", 165, 483], ["M9", 165, 489], ["M9", 165, 495], ["M9", 215, 483], ["M9", 215, 489], ["M9", 215, 495], ["M9", 265, 483], ["M9", 265, 489], ["M9", 265, 495], ["M9", 315, 483], ["M9", 315, 489], ["M9", 315, 495], ["M9", 365, 483], ["M9", 365, 489], ["M9", 365, 495], ["M9", 15, 533], ["M9", 15, 539], ["M9", 15, 545], ["M9", 65, 533], ["M9", 65, 539], ["M9", 65, 545], ["M9", 115, 533], ["M9", 115, 539], ["M9", 115, 545], ["M9", 165, 533], ["M9", 165, 539], ["M9", 165, 545], ["M9", 215, 533], ["M9", 215, 539], ["M9", 215, 545], ["M9", 265, 533], ["M9", 265, 539], ["M9", 265, 545], ["M9", 315, 533], ["M9", 315, 539], ["M9", 315, 545], ["M9", 365, 533], ["M9", 365, 539], ["M9", 365, 545], ["M9", 15, 583], ["M9", 15, 589], ["M9", 15, 595], ["M9", 65, 583], ["M9", 65, 589], ["M9", 65, 595], ["M9", 115, 583], ["M9", 115, 589], ["M9", 115, 595], ["M9", 165, 583], ["M9", 165, 589], ["M9", 165, 595], ["M9", 215, 583], ["M9", 215, 589], ["M9", 215, 595], ["M9", 265, 583], ["M9", 265, 589], ["M9", 265, 595], ["M9", 315, 583], ["M9", 315, 589], ["M9", 315, 595], ["M9", 365, 583], ["M9", 365, 589], ["M9", 365, 595], ["M9", 15, 633], ["M9", 15, 639], ["M9", 15, 645], ["M9", 65, 633], ["M9", 65, 639], ["M9", 65, 645], ["M9", 115, 633], ["M9", 115, 639], ["M9", 115, 645], ["M9", 165, 633], ["M9", 165, 639], ["M9", 165, 645], ["M9", 215, 633], ["M9", 215, 639], ["M9", 215, 645], ["M9", 265, 633], ["M9", 265, 639], ["M9", 265, 645], ["M9", 315, 633], ["M9", 315, 639], ["M9", 315, 645], ["M9", 365, 633], ["M9", 365, 639], ["M9", 365, 645], ["M9", 15, 683], ["M9", 15, 689], ["M9", 15, 695], ["M9", 65, 683], ["M9", 65, 689], ["M9", 65, 695], ["M9", 115, 683], ["M9", 115, 689], ["M9", 115, 695], ["M9", 165, 683], ["M9", 165, 689], ["M9", 165, 695], ["M9", 215, 683], ["M9", 215, 689], ["M9", 215, 695], ["M9", 265, 683], ["M9", 265, 689], ["M9", 265, 695], ["M9", 315, 683], ["M9", 315, 689], ["M9", 315, 695], ["M9", 365, 683], ["M9", 365, 689], ["M9", 365, 695], ["M9", 15, 733], ["M9", 15, 739], ["M9", 15, 745], ["M9", 65, 733], ["M9", 65, 739], ["M9", 65, 745], ["M9", 115, 733], ["M9", 115, 739], ["M9", 115, 745], ["M9", 165, 733], ["M9", 165, 739], ["M9", 165, 745], ["M9", 215, 733], ["M9", 215, 739], ["M9", 215, 745], ["M9", 265, 733], ["M9", 265, 739], ["M9", 265, 745], ["M9", 315, 733], ["M9", 315, 739], ["M9", 315, 745], ["M9", 365, 733], ["M9", 365, 739], ["M9", 365, 745], ["M9", 15, 783], ["M9", 15, 789], ["M9", 15, 795], ["M9", 65, 783], ["M9", 65, 789], ["M9", 65, 795], ["M9", 115, 783], ["M9", 115, 789], ["M9", 115, 795], ["M9", 165, 783], ["M9", 165, 789], ["M9", 165, 795], ["M9", 215, 783], ["M9", 215, 789], ["M9", 215, 795], ["M9", 265, 783], ["M9", 265, 789], ["M9", 265, 795], ["M9", 315, 783], ["M9", 315, 789], ["M9", 315, 795], ["M9", 365, 783], ["M9", 365, 789], ["M9", 365, 795], ["M9", 15, 833], ["M9", 15, 839], ["M9", 15, 845], ["M9", 65, 833], ["M9", 65, 839], ["M9", 65, 845], ["M9", 115, 833], ["M9", 115, 839], ["M9", 115, 845], ["M9", 165, 833], ["M9", 165, 839], ["M9", 165, 845], ["M9", 215, 833], ["M9", 215, 839], ["M9", 215, 845], ["M9", 265, 833], ["M9", 265, 839], ["M9", 265, 845], ["M9", 315, 833], ["M9", 315, 839], ["M9", 315, 845], ["M9", 365, 833], ["M9", 365, 839], ["M9", 365, 845], ["M9", 15, 883], ["M9", 15, 889], ["M9", 15, 895], ["M9", 65, 883], ["M9", 65, 889], ["M9", 65, 895], ["M9", 115, 883], ["M9", 115, 889], ["M9", 115, 895], ["M9", 165, 883], ["M9", 165, 889], ["M9", 165, 895], ["M9", 215, 883], ["M9", 215, 889], ["M9", 215, 895], ["M9", 265, 883], ["M9", 265, 889], ["M9", 265, 895], ["M9", 315, 883], ["M9", 315, 889], ["M9", 315, 895], ["M9", 365, 883], ["M9", 365, 889], ["M9", 365, 895], ["M9", 15, 8], ["M9", 15, 14], ["M9", 15, 20], ["M9", 15, 58], ["M9", 15, 64], ["M9", 15, 70], ["M9", 15, 108], ["M9", 15, 114], ["M9", 15, 120], ["M9", 15, 158], ["M9", 15, 164], ["M9", 15, 170], ["M9", 15, 208], ["M9", 15, 214], ["M9", 15, 220], ["M9", 15, 258], ["M9", 15, 264], ["M9", 15, 270], ["M9", 15, 308], ["M9", 15, 314], ["M9", 15, 320], ["M9", 15, 358], ["M9", 15, 364], ["M9", 15, 370], ["M9", 15, 408], ["M9", 15, 414], ["M9", 15, 420], ["M9", 15, 458], ["M9", 15, 464], ["M9", 15, 470], ["M9", 15, 508], ["M9", 15, 514], ["M9", 15, 520], ["M9", 15, 558], ["M9", 15, 564], ["M9", 15, 570], ["M9", 15, 608], ["M9", 15, 614], ["M9", 15, 620], ["M9", 15, 658], ["M9", 15, 664], ["M9", 15, 670], ["M9", 15, 708], ["M9", 15, 714], ["M9", 15, 720], ["M9", 15, 758], ["M9", 15, 764], ["M9", 15, 770], ["M9", 15, 808], ["M9", 15, 814], ["M9", 15, 820], ["M9", 15, 858], ["M9", 15, 864], ["M9", 15, 870]]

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
