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
sources.VDD = [["M9", 44, 8], ["M9", 44, 14], ["M9", 44, 20], ["M9", 94, 8], ["M9", 94, 14], ["M9", 94, 20], ["M9", 144, 8], ["M9", 144, 14], ["M9", 144, 20], ["M9", 194, 8], ["M9", 194, 14], ["M9", 194, 20], ["M9", 244, 8], ["M9", 244, 14], ["M9", 244, 20], ["M9", 294, 8], ["M9", 294, 14], ["M9", 294, 20], ["M9", 344, 8], ["M9", 344, 14], ["M9", 344, 20], ["M9", 44, 58], ["M9", 44, 64], ["M9", 44, 70], ["M9", 94, 58], ["M9", 94, 64], ["M9", 94, 70], ["M9", 144, 58], ["M9", 144, 64], ["M9", 144, 70], ["M9", 194, 58], ["M9", 194, 64], ["M9", 194, 70], ["M9", 244, 58], ["M9", 244, 64], ["M9", 244, 70], ["M9", 294, 58], ["M9", 294, 64], ["M9", 294, 70], ["M9", 344, 58], ["M9", 344, 64], ["M9", 344, 70], ["M9", 44, 108], ["M9", 44, 114], ["M9", 44, 120], ["M9", 94, 108], ["M9", 94, 114], ["M9", 94, 120], ["M9", 144, 108], ["M9", 144, 114], ["M9", 144, 120], ["M9", 194, 108], ["M9", 194, 114], ["M9", 194, 120], ["M9", 244, 108], ["M9", 244, 114], ["M9", 244, 120], ["M9", 294, 108], ["M9", 294, 114], ["M9", 294, 120], ["M9", 344, 108], ["M9", 344, 114], ["M9", 344, 120], ["M9", 44, 158], ["M9", 44, 164], ["M9", 44, 170], ["M9", 94, 158], ["M9", 94, 164], ["M9", 94, 170], ["M9", 144, 158], ["M9", 144, 164], ["M9", 144, 170], ["M9", 194, 158], ["M9", 194, 164], ["M9", 194, 170], ["M9", 244, 158], ["M9", 244, 164], ["M9", 244, 170], ["M9", 294, 158], ["M9", 294, 164], ["M9", 294, 170], ["M9", 344, 158], ["M9", 344, 164], ["M9", 344, 170], ["M9", 44, 208], ["M9", 44, 214], ["M9", 44, 220], ["M9", 94, 208], ["M9", 94, 214], ["M9", 94, 220], ["M9", 144, 208], ["M9", 144, 214], ["M9", 144, 220], ["M9", 194, 208], ["M9", 194, 214], ["M9", 194, 220], ["M9", 244, 208], ["M9", 244, 214], ["M9", 244, 220], ["M9", 294, 208], ["M9", 294, 214], ["M9", 294, 220], ["M9", 344, 208], ["M9", 344, 214], ["M9", 344, 220], ["M9", 44, 258], ["M9", 44, 264], ["M9", 44, 270], ["M9", 94, 258], ["M9", 94, 264], ["M9", 94, 270], ["M9", 144, 258], ["M9", 144, 264], ["M9", 144, 270], ["M9", 194, 258], ["M9", 194, 264], ["M9", 194, 270], ["M9", 244, 258], ["M9", 244, 264], ["M9", 244, 270], ["M9", 294, 258], ["M9", 294, 264], ["M9", 294, 270], ["M9", 344, 258], ["M9", 344, 264], ["M9", 344, 270], ["M9", 44, 308], ["M9", 44, 314], ["M9", 44, 320], ["M9", 94, 308], ["M9", 94, 314], ["M9", 94, 320], ["M9", 144, 308], ["M9", 144, 314], ["M9", 144, 320], ["M9", 194, 308], ["M9", 194, 314], ["M9", 194, 320], ["M9", 244, 308], ["M9", 244, 314], ["M9", 244, 320], ["M9", 294, 308], ["M9", 294, 314], ["M9", 294, 320], ["M9", 344, 308], ["M9", 344, 314], ["M9", 344, 320], ["M9", 44, 358], ["M9", 44, 364], ["M9", 44, 370], ["M9", 94, 358], ["M9", 94, 364], ["M9", 94, 370], ["M9", 144, 358], ["M9", 144, 364], ["M9", 144, 370], ["M9", 194, 358], ["M9", 194, 364], ["M9", 194, 370], ["M9", 244, 358], ["M9", 244, 364], ["M9", 244, 370], ["M9", 294, 358], ["M9", 294, 364], ["M9", 294, 370], ["M9", 344, 358], ["M9", 344, 364], ["M9", 344, 370], ["M9", 44, 408], ["M9", 44, 414], ["M9", 44, 420], ["M9", 94, 408], ["M9", 94, 414], ["M9", 94, 420], ["M9", 144, 408], ["M9", 144, 414], ["M9", 144, 420], ["M9", 194, 408], ["M9", 194, 414], ["M9", 194, 420], ["M9", 244, 408], ["M9", 244, 414], ["M9", 244, 420], ["M9", 294, 408], ["M9", 294, 414], ["M9", 294, 420], ["M9", 344, 408], ["M9", 344, 414], ["M9", 344, 420], ["M9", 44, 458], ["M9", 44, 464], ["M9", 44, 470], ["M9", 94, 458], ["M9", 94, 464], ["M9", 94, 470], ["M9", 144, 458], ["M9", 144, 464], ["M9", 144, 470], ["M9", 194, 458], ["M9", 194, 464], ["M9", 194, 470], ["M9", 244, 458], ["M9", 244, 464], ["M9", 244, 470], ["M9", 294, 458], ["M9", 294, 464], ["M9", 294, 470], ["M9", 344, 458], ["M9", 344, 464], ["M9", 344, 470], ["M9", 44, 508], ["M9", 44, 514], ["M9", 44, 520], ["M9", 94, 508], ["M9", 94, 514], ["M9", 94, 520], ["M9", 144, 508], ["M9", 144, 514], ["M9", 144, 520], ["M9", 194, 508], ["M9", 194, 514], ["M9", 194, 520], ["M9", 244, 508], ["M9", 244, 514], ["M9", 244, 520], ["M9", 294, 508], ["M9", 294, 514], ["M9", 294, 520], ["M9", 344, 508], ["M9", 344, 514], ["M9", 344, 520], ["M9", 44, 558], ["M9", 44, 564], ["M9", 44, 570], ["M9", 94, 558], ["M9", 94, 564], ["M9", 94, 570], ["M9", 144, 558], ["M9", 144, 564], ["M9", 144, 570], ["M9", 194, 558], ["M9", 194, 564], ["M9", 194, 570], ["M9", 244, 558], ["M9", 244, 564], ["M9", 244, 570], ["M9", 294, 558], ["M9", 294, 564], ["M9", 294, 570], ["M9", 344, 558], ["M9", 344, 564], ["M9", 344, 570], ["M9", 44, 608], ["M9", 44, 614], ["M9", 44, 620], ["M9", 94, 608], ["M9", 94, 614], ["M9", 94, 620], ["M9", 144, 608], ["M9", 144, 614], ["M9", 144, 620], ["M9", 194, 608], ["M9", 194, 614], ["M9", 194, 620], ["M9", 244, 608], ["M9", 244, 614], ["M9", 244, 620], ["M9", 294, 608], ["M9", 294, 614], ["M9", 294, 620], ["M9", 344, 608], ["M9", 344, 614], ["M9", 344, 620], ["M9", 44, 658], ["M9", 44, 664], ["M9", 44, 670], ["M9", 94, 658], ["M9", 94, 664], ["M9", 94, 670], ["M9", 144, 658], ["M9", 144, 664], ["M9", 144, 670], ["M9", 194, 658], ["M9", 194, 664], ["M9", 194, 670], ["M9", 244, 658], ["M9", 244, 664], ["M9", 244, 670], ["M9", 294, 658], ["M9", 294, 664], ["M9", 294, 670], ["M9", 344, 658], ["M9", 344, 664], ["M9", 344, 670], ["M9", 44, 708], ["M9", 44, 714], ["M9", 44, 720], ["M9", 94, 708], ["M9", 94, 714], ["M9", 94, 720], ["M9", 144, 708], ["M9", 144, 714], ["M9", 144, 720], ["M9", 194, 708], ["M9", 194, 714], ["M9", 194, 720], ["M9", 244, 708], ["M9", 244, 714], ["M9", 244, 720], ["M9", 294, 708], ["M9", 294, 714], ["M9", 294, 720], ["M9", 344, 708], ["M9", 344, 714], ["M9", 344, 720], ["M9", 44, 758], ["M9", 44, 764], ["M9", 44, 770], ["M9", 94, 758], ["M9", 94, 764], ["M9", 94, 770], ["M9", 144, 758], ["M9", 144, 764], ["M9", 144, 770], ["M9", 194, 758], ["M9", 194, 764], ["M9", 194, 770], ["M9", 244, 758], ["M9", 244, 764], ["M9", 244, 770], ["M9", 294, 758], ["M9", 294, 764], ["M9", 294, 770], ["M9", 344, 758], ["M9", 344, 764], ["M9", 344, 770], ["M9", 44, 808], ["M9", 44, 814], ["M9", 44, 820], ["M9", 94, 808], ["M9", 94, 814], ["M9", 94, 820], ["M9", 144, 808], ["M9", 144, 814], ["M9", 144, 820], ["M9", 194, 808], ["M9", 194, 814], ["M9", 194, 820], ["M9", 244, 808], ["M9", 244, 814], ["M9", 244, 820], ["M9", 294, 808], ["M9", 294, 814], ["M9", 294, 820], ["M9", 344, 808], ["M9", 344, 814], ["M9", 344, 820], ["M9", 44, 858], ["M9", 44, 864], ["M9", 44, 870], ["M9", 94, 858], ["M9", 94, 864], ["M9", 94, 870], ["M9", 144, 858], ["M9", 144, 864], ["M9", 144, 870], ["M9", 194, 858], ["M9", 194, 864], ["M9", 194, 870], ["M9", 244, 858], ["M9", 244, 864], ["M9", 244, 870], ["M9", 294, 858], ["M9", 294, 864], ["M9", 294, 870], ["M9", 344, 858], ["M9", 344, 864], ["M9", 344, 870], ["M9", 44, 33], ["M9", 44, 39], ["M9", 44, 45], ["M9", 194, 33], ["M9", 194, 39], ["M9", 194, 45], ["M9", 44, 83], ["M9", 44, 89], ["M9", 44, 95], ["M9", 194, 83], ["M9", 194, 89], ["M9", 194, 95], ["M9", 44, 133], ["M9", 44, 139], ["M9", 44, 145], ["M9", 194, 133], ["M9", 194, 139], ["M9", 194, 145], ["M9", 44, 183], ["M9", 44, 189], ["M9", 44, 195], ["M9", 194, 183], ["M9", 194, 189], ["M9", 194, 195], ["M9", 44, 233], ["M9", 44, 239], ["M9", 44, 245], ["M9", 194, 233], ["M9", 194, 239], ["M9", 194, 245], ["M9", 44, 283], ["M9", 44, 289], ["M9", 44, 295], ["M9", 194, 283], ["M9", 194, 289], ["M9", 194, 295], ["M9", 44, 333], ["M9", 44, 339], ["M9", 44, 345], ["M9", 194, 333], ["M9", 194, 339], ["M9", 194, 345], ["M9", 44, 383], ["M9", 44, 389], ["M9", 44, 395], ["M9", 194, 383], ["M9", 194, 389], ["M9", 194, 395], ["M9", 44, 433], ["M9", 44, 439], ["M9", 44, 445], ["M9", 194, 433], ["M9", 194, 439], ["M9", 194, 445], ["M9", 44, 483], ["M9", 44, 489], ["M9", 44, 495], ["M9", 194, 483], ["M9", 194, 489], ["M9", 194, 495], ["M9", 44, 533], ["M9", 44, 539], ["M9", 44, 545], ["M9", 194, 533], ["M9", 194, 539], ["M9", 194, 545], ["M9", 44, 583], ["M9", 44, 589], ["M9", 44, 595], ["M9", 194, 583], ["M9", 194, 589], ["M9", 194, 595], ["M9", 44, 633], ["M9", 44, 639], ["M9", 44, 645], ["M9", 194, 633], ["M9", 194, 639], ["M9", 194, 645], ["M9", 44, 683], ["M9", 44, 689], ["M9", 44, 695], ["M9", 194, 683], ["M9", 194, 689], ["M9", 194, 695], ["M9", 44, 733], ["M9", 44, 739], ["M9", 44, 745], ["M9", 194, 733], ["M9", 194, 739], ["M9", 194, 745], ["M9", 44, 783], ["M9", 44, 789], ["M9", 44, 795], ["M9", 194, 783], ["M9", 194, 789], ["M9", 194, 795], ["M9", 44, 833], ["M9", 44, 839], ["M9", 44, 845], ["M9", 194, 833], ["M9", 194, 839], ["M9", 194, 845], ["M9", 44, 883], ["M9", 44, 889], ["M9", 44, 895], ["M9", 194, 883], ["M9", 194, 889], ["M9", 194, 895]]
sources.VSS = [["M9", 19, 33], ["M9", 19, 39], ["M9", 19, 45], ["M9", 69, 33], ["M9", 69, 39], ["M9", 69, 45], ["M9", 119, 33], ["M9", 119, 39], ["M9", 119, 45], ["M9", 169, 33], ["M9", 169, 39], ["M9", 169, 45], ["M9", 219, 33], ["M9", 219, 39], ["M9", 219, 45], ["M9", 269, 33], ["M9", 269, 39], ["M9", 269, 45], ["M9", 319, 33], ["M9", 319, 39], ["M9", 319, 45], ["M9", 369, 33], ["M9", 369, 39], ["M9", 369, 45], ["M9", 19, 83], ["M9", 19, 89], ["M9", 19, 95], ["M9", 69, 83], ["M9", 69, 89], ["M9", 69, 95], ["M9", 119, 83], ["M9", 119, 89], ["M9", 119, 95], ["M9", 169, 83], ["M9", 169, 89], ["M9", 169, 95], ["M9", 219, 83], ["M9", 219, 89], ["M9", 219, 95], ["M9", 269, 83], ["M9", 269, 89], ["M9", 269, 95], ["M9", 319, 83], ["M9", 319, 89], ["M9", 319, 95], ["M9", 369, 83], ["M9", 369, 89], ["M9", 369, 95], ["M9", 19, 133], ["M9", 19, 139], ["M9", 19, 145], ["M9", 69, 133], ["M9", 69, 139], ["M9", 69, 145], ["M9", 119, 133], ["M9", 119, 139], ["M9", 119, 145], ["M9", 169, 133], ["M9", 169, 139], ["M9", 169, 145], ["M9", 219, 133], ["M9", 219, 139], ["M9", 219, 145], ["M9", 269, 133], ["M9", 269, 139], ["M9", 269, 145], ["M9", 319, 133], ["M9", 319, 139], ["M9", 319, 145], ["M9", 369, 133], ["M9", 369, 139], ["M9", 369, 145], ["M9", 19, 183], ["M9", 19, 189], ["M9", 19, 195], ["M9", 69, 183], ["M9", 69, 189], ["M9", 69, 195], ["M9", 119, 183], ["M9", 119, 189], ["M9", 119, 195], ["M9", 169, 183], ["M9", 169, 189], ["M9", 169, 195], ["M9", 219, 183], ["M9", 219, 189], ["M9", 219, 195], ["M9", 269, 183], ["M9", 269, 189], ["M9", 269, 195], ["M9", 319, 183], ["M9", 319, 189], ["M9", 319, 195], ["M9", 369, 183], ["M9", 369, 189], ["M9", 369, 195], ["M9", 19, 233], ["M9", 19, 239], ["M9", 19, 245], ["M9", 69, 233], ["M9", 69, 239], ["M9", 69, 245], ["M9", 119, 233], ["M9", 119, 239], ["M9", 119, 245], ["M9", 169, 233], ["M9", 169, 239], ["M9", 169, 245], ["M9", 219, 233], ["M9", 219, 239], ["M9", 219, 245], ["M9", 269, 233], ["M9", 269, 239], ["M9", 269, 245], ["M9", 319, 233], ["M9", 319, 239], ["M9", 319, 245], ["M9", 369, 233], ["M9", 369, 239], ["M9", 369, 245], ["M9", 19, 283], ["M9", 19, 289], ["M9", 19, 295], ["M9", 69, 283], ["M9", 69, 289], ["M9", 69, 295], ["M9", 119, 283], ["M9", 119, 289], ["M9", 119, 295], ["M9", 169, 283], ["M9", 169, 289], ["M9", 169, 295], ["M9", 219, 283], ["M9", 219, 289], ["M9", 219, 295], ["M9", 269, 283], ["M9", 269, 289], ["M9", 269, 295], ["M9", 319, 283], ["M9", 319, 289], ["M9", 319, 295], ["M9", 369, 283], ["M9", 369, 289], ["M9", 369, 295], ["M9", 19, 333], ["M9", 19, 339], ["M9", 19, 345], ["M9", 69, 333], ["M9", 69, 339], ["M9", 69, 345], ["M9", 119, 333], ["M9", 119, 339], ["M9", 119, 345], ["M9", 169, 333], ["M9", 169, 339], ["M9", 169, 345], ["M9", 219, 333], ["M9", 219, 339], ["M9", 219, 345], ["M9", 269, 333], ["M9", 269, 339], ["M9", 269, 345], ["M9", 319, 333], ["M9", 319, 339], ["M9", 319, 345], ["M9", 369, 333], ["M9", 369, 339], ["M9", 369, 345], ["M9", 19, 383], ["M9", 19, 389], ["M9", 19, 395], ["M9", 69, 383], ["M9", 69, 389], ["M9", 69, 395], ["M9", 119, 383], ["M9", 119, 389], ["M9", 119, 395], ["M9", 169, 383], ["M9", 169, 389], ["M9", 169, 395], ["M9", 219, 383], ["M9", 219, 389], ["M9", 219, 395], ["M9", 269, 383], ["M9", 269, 389], ["M9", 269, 395], ["M9", 319, 383], ["M9", 319, 389], ["M9", 319, 395], ["M9", 369, 383], ["M9", 369, 389], ["M9", 369, 395], ["M9", 19, 433], ["M9", 19, 439], ["M9", 19, 445], ["M9", 69, 433], ["M9", 69, 439], ["M9", 69, 445], ["M9", 119, 433], ["M9", 119, 439], ["M9", 119, 445], ["M9", 169, 433], ["M9", 169, 439], ["M9", 169, 445], ["M9", 219, 433], ["M9", 219, 439], ["M9", 219, 445], ["M9", 269, 433], ["M9", 269, 439], ["M9", 269, 445], ["M9", 319, 433], ["M9", 319, 439], ["M9", 319, 445], ["M9", 369, 433], ["M9", 369, 439], ["M9", 369, 445], ["M9", 19, 483], ["M9", 19, 489], ["M9", 19, 495], ["M9", 69, 483], ["M9", 69, 489], ["M9", 69, 495], ["M9", 119, 483], ["M9", 119, 489], ["M9", 119, 495], ["M9", 169, 483], ["M9", 169, 489], ["M9", 169, 495], ["M9", 219, 483], ["M9", 219, 489], ["M9", 219, 495], ["M9", 269, 483], ["M9", 269, 489], ["M9", 269, 495], ["M9", 319, 483], ["M9", 319, 489], ["M9", 319, 495], ["M9", 369, 483], ["M9", 369, 489], ["M9", 369, 495], ["M9", 19, 533], ["M9", 19, 539], ["M9", 19, 545], ["M9", 69, 533], ["M9", 69, 539], ["M9", 69, 545], ["M9", 119, 533], ["M9", 119, 539], ["M9", 119, 545], ["M9", 169, 533], ["M9", 169, 539], ["M9", 169, 545], ["M9", 219, 533], ["M9", 219, 539], ["M9", 219, 545], ["M9", 269, 533], ["M9", 269, 539], ["M9", 269, 545], ["M9", 319, 533], ["M9", 319, 539], ["M9", 319, 545], ["M9", 369, 533], ["M9", 369, 539], ["M9", 369, 545], ["M9", 19, 583], ["M9", 19, 589], ["M9", 19, 595], ["M9", 69, 583], ["M9", 69, 589], ["M9", 69, 595], ["M9", 119, 583], ["M9", 119, 589], ["M9", 119, 595], ["M9", 169, 583], ["M9", 169, 589], ["M9", 169, 595], ["M9", 219, 583], ["M9", 219, 589], ["M9", 219, 595], ["M9", 269, 583], ["M9", 269, 589], ["M9", 269, 595], ["M9", 319, 583], ["M9", 319, 589], ["M9", 319, 595], ["M9", 369, 583], ["M9", 369, 589], ["M9", 369, 595], ["M9", 19, 633], ["M9", 19, 639], ["M9", 19, 645], ["M9", 69, 633], ["M9", 69, 639], ["M9", 69, 645], ["M9", 119, 633], ["M9", 119, 639], ["M9", 119, 645], ["M9", 169, 633], ["M9", 169, 639], ["M9", 169, 645], ["M9", 219, 633], ["M9", 219, 639], ["M9", 219, 645], ["M9", 269, 633], ["M9", 269, 639], ["M9", 269, 645], ["M9", 319, 633], ["M9", 319, 639], ["M9", 319, 645], ["M9", 369, 633], ["M9", 369, 639], ["M9", 369, 645], ["M9", 19, 683], ["M9", 19, 689], ["M9", 19, 695], ["M9", 69, 683], ["M9", 69, 689], ["M9", 69, 695], ["M9", 119, 683], ["M9", 119, 689], ["M9", 119, 695], ["M9", 169, 683], ["M9", 169, 689], ["M9", 169, 695], ["M9", 219, 683], ["M9", 219, 689], ["M9", 219, 695], ["M9", 269, 683], ["M9", 269, 689], ["M9", 269, 695], ["M9", 319, 683], ["M9", 319, 689], ["M9", 319, 695], ["M9", 369, 683], ["M9", 369, 689], ["M9", 369, 695], ["M9", 19, 733], ["M9", 19, 739], ["M9", 19, 745], ["M9", 69, 733], ["M9", 69, 739], ["M9", 69, 745], ["M9", 119, 733], ["M9", 119, 739], ["M9", 119, 745], ["M9", 169, 733], ["M9", 169, 739], ["M9", 169, 745], ["M9", 219, 733], ["M9", 219, 739], ["M9", 219, 745], ["M9", 269, 733], ["M9", 269, 739], ["M9", 269, 745], ["M9", 319, 733], ["M9", 319, 739], ["M9", 319, 745], ["M9", 369, 733], ["M9", 369, 739], ["M9", 369, 745], ["M9", 19, 783], ["M9", 19, 789], ["M9", 19, 795], ["M9", 69, 783], ["M9", 69, 789], ["M9", 69, 795], ["M9", 119, 783], ["M9", 119, 789], ["M9", 119, 795], ["M9", 169, 783], ["M9", 169, 789], ["M9", 169, 795], ["M9", 219, 783], ["M9", 219, 789], ["M9", 219, 795], ["M9", 269, 783], ["M9", 269, 789], ["M9", 269, 795], ["M9", 319, 783], ["M9", 319, 789], ["M9", 319, 795], ["M9", 369, 783], ["M9", 369, 789], ["M9", 369, 795], ["M9", 19, 833], ["M9", 19, 839], ["M9", 19, 845], ["M9", 69, 833], ["M9", 69, 839], ["M9", 69, 845], ["M9", 119, 833], ["M9", 119, 839], ["M9", 119, 845], ["M9", 169, 833], ["M9", 169, 839], ["M9", 169, 845], ["M9", 219, 833], ["M9", 219, 839], ["M9", 219, 845], ["M9", 269, 833], ["M9", 269, 839], ["M9", 269, 845], ["M9", 319, 833], ["M9", 319, 839], ["M9", 319, 845], ["M9", 369, 833], ["M9", 369, 839], ["M9", 369, 845], ["M9", 19, 883], ["M9", 19, 889], ["M9", 19, 895], ["M9", 69, 883], ["M9", 69, 889], ["M9", 69, 895], ["M9", 119, 883], ["M9", 119, 889], ["M9", 119, 895], ["M9", 169, 883], ["M9", 169, 889], ["M9", 169, 895], ["M9", 219, 883], ["M9", 219, 889], ["M9", 219, 895], ["M9", 269, 883], ["M9", 269, 889], ["M9", 269, 895], ["M9", 319, 883], ["M9", 319, 889], ["M9", 319, 895], ["M9", 369, 883], ["M9", 369, 889], ["M9", 369, 895], ["M9", 19, 8], ["M9", 19, 14], ["M9", 19, 20], ["M9", 219, 8], ["M9", 219, 14], ["M9", 219, 20], ["M9", 19, 58], ["M9", 19, 64], ["M9", 19, 70], ["M9", 219, 58], ["M9", 219, 64], ["M9", 219, 70], ["M9", 19, 108], ["M9", 19, 114], ["M9", 19, 120], ["M9", 219, 108], ["M9", 219, 114], ["M9", 219, 120], ["M9", 19, 158], ["M9", 19, 164], ["M9", 19, 170], ["M9", 219, 158], ["M9", 219, 164], ["M9", 219, 170], ["M9", 19, 208], ["M9", 19, 214], ["M9", 19, 220], ["M9", 219, 208], ["M9", 219, 214], ["M9", 219, 220], ["M9", 19, 258], ["M9", 19, 264], ["M9", 19, 270], ["M9", 219, 258], ["M9", 219, 264], ["M9", 219, 270], ["M9", 19, 308], ["M9", 19, 314], ["M9", 19, 320], ["M9", 219, 308], ["M9", 219, 314], ["M9", 219, 320], ["M9", 19, 358], ["M9", 19, 364], ["M9", 19, 370], ["M9", 219, 358], ["M9", 219, 364], ["M9", 219, 370], ["M9", 19, 408], ["M9", 19, 414], ["M9", 19, 420], ["M9", 219, 408], ["M9", 219, 414], ["M9", 219, 420], ["M9", 19, 458], ["M9", 19, 464], ["M9", 19, 470], ["M9", 219, 458], ["M9", 219, 464], ["M9", 219, 470], ["M9", 19, 508], ["M9", 19, 514], ["M9", 19, 520], ["M9", 219, 508], ["M9", 219, 514], ["M9", 219, 520], ["M9", 19, 558], ["M9", 19, 564], ["M9", 19, 570], ["M9", 219, 558], ["M9", 219, 564], ["M9", 219, 570], ["M9", 19, 608], ["M9", 19, 614], ["M9", 19, 620], ["M9", 219, 608], ["M9", 219, 614], ["M9", 219, 620], ["M9", 19, 658], ["M9", 19, 664], ["M9", 19, 670], ["M9", 219, 658], ["M9", 219, 664], ["M9", 219, 670], ["M9", 19, 708], ["M9", 19, 714], ["M9", 19, 720], ["M9", 219, 708], ["M9", 219, 714], ["M9", 219, 720], ["M9", 19, 758], ["M9", 19, 764], ["M9", 19, 770], ["M9", 219, 758], ["M9", 219, 764], ["M9", 219, 770], ["M9", 19, 808], ["M9", 19, 814], ["M9", 19, 820], ["M9", 219, 808], ["M9", 219, 814], ["M9", 219, 820], ["M9", 19, 858], ["M9", 19, 864], ["M9", 19, 870], ["M9", 219, 858], ["M9", 219, 864], ["M9", 219, 870]]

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
