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
sources.VDD = [["M9", 24.139, 8], ["M9", 24.139, 14], ["M9", 24.139, 20], ["M9", 74.139, 8], ["M9", 74.139, 14], ["M9", 74.139, 20], ["M9", 124.139, 8], ["M9", 124.139, 14], ["M9", 124.139, 20], ["M9", 174.139, 8], ["M9", 174.139, 14], ["M9", 174.139, 20], ["M9", 224.139, 8], ["M9", 224.139, 14], ["M9", 224.139, 20], ["M9", 274.139, 8], ["M9", 274.139, 14], ["M9", 274.139, 20], ["M9", 324.139, 8], ["M9", 324.139, 14], ["M9", 324.139, 20], ["M9", 374.139, 8], ["M9", 374.139, 14], ["M9", 374.139, 20], ["M9", 24.139, 58], ["M9", 24.139, 64], ["M9", 24.139, 70], ["M9", 74.139, 58], ["M9", 74.139, 64], ["M9", 74.139, 70], ["M9", 124.139, 58], ["M9", 124.139, 64], ["M9", 124.139, 70], ["M9", 174.139, 58], ["M9", 174.139, 64], ["M9", 174.139, 70], ["M9", 224.139, 58], ["M9", 224.139, 64], ["M9", 224.139, 70], ["M9", 274.139, 58], ["M9", 274.139, 64], ["M9", 274.139, 70], ["M9", 324.139, 58], ["M9", 324.139, 64], ["M9", 324.139, 70], ["M9", 374.139, 58], ["M9", 374.139, 64], ["M9", 374.139, 70], ["M9", 24.139, 108], ["M9", 24.139, 114], ["M9", 24.139, 120], ["M9", 74.139, 108], ["M9", 74.139, 114], ["M9", 74.139, 120], ["M9", 124.139, 108], ["M9", 124.139, 114], ["M9", 124.139, 120], ["M9", 174.139, 108], ["M9", 174.139, 114], ["M9", 174.139, 120], ["M9", 224.139, 108], ["M9", 224.139, 114], ["M9", 224.139, 120], ["M9", 274.139, 108], ["M9", 274.139, 114], ["M9", 274.139, 120], ["M9", 324.139, 108], ["M9", 324.139, 114], ["M9", 324.139, 120], ["M9", 374.139, 108], ["M9", 374.139, 114], ["M9", 374.139, 120], ["M9", 24.139, 158], ["M9", 24.139, 164], ["M9", 24.139, 170], ["M9", 74.139, 158], ["M9", 74.139, 164], ["M9", 74.139, 170], ["M9", 124.139, 158], ["M9", 124.139, 164], ["M9", 124.139, 170], ["M9", 174.139, 158], ["M9", 174.139, 164], ["M9", 174.139, 170], ["M9", 224.139, 158], ["M9", 224.139, 164], ["M9", 224.139, 170], ["M9", 274.139, 158], ["M9", 274.139, 164], ["M9", 274.139, 170], ["M9", 324.139, 158], ["M9", 324.139, 164], ["M9", 324.139, 170], ["M9", 374.139, 158], ["M9", 374.139, 164], ["M9", 374.139, 170], ["M9", 24.139, 208], ["M9", 24.139, 214], ["M9", 24.139, 220], ["M9", 74.139, 208], ["M9", 74.139, 214], ["M9", 74.139, 220], ["M9", 124.139, 208], ["M9", 124.139, 214], ["M9", 124.139, 220], ["M9", 174.139, 208], ["M9", 174.139, 214], ["M9", 174.139, 220], ["M9", 224.139, 208], ["M9", 224.139, 214], ["M9", 224.139, 220], ["M9", 274.139, 208], ["M9", 274.139, 214], ["M9", 274.139, 220], ["M9", 324.139, 208], ["M9", 324.139, 214], ["M9", 324.139, 220], ["M9", 374.139, 208], ["M9", 374.139, 214], ["M9", 374.139, 220], ["M9", 24.139, 258], ["M9", 24.139, 264], ["M9", 24.139, 270], ["M9", 74.139, 258], ["M9", 74.139, 264], ["M9", 74.139, 270], ["M9", 124.139, 258], ["M9", 124.139, 264], ["M9", 124.139, 270], ["M9", 174.139, 258], ["M9", 174.139, 264], ["M9", 174.139, 270], ["M9", 224.139, 258], ["M9", 224.139, 264], ["M9", 224.139, 270], ["M9", 274.139, 258], ["M9", 274.139, 264], ["M9", 274.139, 270], ["M9", 324.139, 258], ["M9", 324.139, 264], ["M9", 324.139, 270], ["M9", 374.139, 258], ["M9", 374.139, 264], ["M9", 374.139, 270], ["M9", 24.139, 308], ["M9", 24.139, 314], ["M9", 24.139, 320], ["M9", 74.139, 308], ["M9", 74.139, 314], ["M9", 74.139, 320], ["M9", 124.139, 308], ["M9", 124.139, 314], ["M9", 124.139, 320], ["M9", 174.139, 308], ["M9", 174.139, 314], ["M9", 174.139, 320], ["M9", 224.139, 308], ["M9", 224.139, 314], ["M9", 224.139, 320], ["M9", 274.139, 308], ["M9", 274.139, 314], ["M9", 274.139, 320], ["M9", 324.139, 308], ["M9", 324.139, 314], ["M9", 324.139, 320], ["M9", 374.139, 308], ["M9", 374.139, 314], ["M9", 374.139, 320], ["M9", 24.139, 358], ["M9", 24.139, 364], ["M9", 24.139, 370], ["M9", 74.139, 358], ["M9", 74.139, 364], ["M9", 74.139, 370], ["M9", 124.139, 358], ["M9", 124.139, 364], ["M9", 124.139, 370], ["M9", 174.139, 358], ["M9", 174.139, 364], ["M9", 174.139, 370], ["M9", 224.139, 358], ["M9", 224.139, 364], ["M9", 224.139, 370], ["M9", 274.139, 358], ["M9", 274.139, 364], ["M9", 274.139, 370], ["M9", 324.139, 358], ["M9", 324.139, 364], ["M9", 324.139, 370], ["M9", 374.139, 358], ["M9", 374.139, 364], ["M9", 374.139, 370], ["M9", 24.139, 408], ["M9", 24.139, 414], ["M9", 24.139, 420], ["M9", 74.139, 408], ["M9", 74.139, 414], ["M9", 74.139, 420], ["M9", 124.139, 408], ["M9", 124.139, 414], ["M9", 124.139, 420], ["M9", 174.139, 408], ["M9", 174.139, 414], ["M9", 174.139, 420], ["M9", 224.139, 408], ["M9", 224.139, 414], ["M9", 224.139, 420], ["M9", 274.139, 408], ["M9", 274.139, 414], ["M9", 274.139, 420], ["M9", 324.139, 408], ["M9", 324.139, 414], ["M9", 324.139, 420], ["M9", 374.139, 408], ["M9", 374.139, 414], ["M9", 374.139, 420], ["M9", 24.139, 458], ["M9", 24.139, 464], ["M9", 24.139, 470], ["M9", 74.139, 458], ["M9", 74.139, 464], ["M9", 74.139, 470], ["M9", 124.139, 458], ["M9", 124.139, 464], ["M9", 124.139, 470], ["M9", 174.139, 458], ["M9", 174.139, 464], ["M9", 174.139, 470], ["M9", 224.139, 458], ["M9", 224.139, 464], ["M9", 224.139, 470], ["M9", 274.139, 458], ["M9", 274.139, 464], ["M9", 274.139, 470], ["M9", 324.139, 458], ["M9", 324.139, 464], ["M9", 324.139, 470], ["M9", 374.139, 458], ["M9", 374.139, 464], ["M9", 374.139, 470], ["M9", 24.139, 508], ["M9", 24.139, 514], ["M9", 24.139, 520], ["M9", 74.139, 508], ["M9", 74.139, 514], ["M9", 74.139, 520], ["M9", 124.139, 508], ["M9", 124.139, 514], ["M9", 124.139, 520], ["M9", 174.139, 508], ["M9", 174.139, 514], ["M9", 174.139, 520], ["M9", 224.139, 508], ["M9", 224.139, 514], ["M9", 224.139, 520], ["M9", 274.139, 508], ["M9", 274.139, 514], ["M9", 274.139, 520], ["M9", 324.139, 508], ["M9", 324.139, 514], ["M9", 324.139, 520], ["M9", 374.139, 508], ["M9", 374.139, 514], ["M9", 374.139, 520], ["M9", 24.139, 558], ["M9", 24.139, 564], ["M9", 24.139, 570], ["M9", 74.139, 558], ["M9", 74.139, 564], ["M9", 74.139, 570], ["M9", 124.139, 558], ["M9", 124.139, 564], ["M9", 124.139, 570], ["M9", 174.139, 558], ["M9", 174.139, 564], ["M9", 174.139, 570], ["M9", 224.139, 558], ["M9", 224.139, 564], ["M9", 224.139, 570], ["M9", 274.139, 558], ["M9", 274.139, 564], ["M9", 274.139, 570], ["M9", 324.139, 558], ["M9", 324.139, 564], ["M9", 324.139, 570], ["M9", 374.139, 558], ["M9", 374.139, 564], ["M9", 374.139, 570], ["M9", 24.139, 608], ["M9", 24.139, 614], ["M9", 24.139, 620], ["M9", 74.139, 608], ["M9", 74.139, 614], ["M9", 74.139, 620], ["M9", 124.139, 608], ["M9", 124.139, 614], ["M9", 124.139, 620], ["M9", 174.139, 608], ["M9", 174.139, 614], ["M9", 174.139, 620], ["M9", 224.139, 608], ["M9", 224.139, 614], ["M9", 224.139, 620], ["M9", 274.139, 608], ["M9", 274.139, 614], ["M9", 274.139, 620], ["M9", 324.139, 608], ["M9", 324.139, 614], ["M9", 324.139, 620], ["M9", 374.139, 608], ["M9", 374.139, 614], ["M9", 374.139, 620], ["M9", 24.139, 658], ["M9", 24.139, 664], ["M9", 24.139, 670], ["M9", 74.139, 658], ["M9", 74.139, 664], ["M9", 74.139, 670], ["M9", 124.139, 658], ["M9", 124.139, 664], ["M9", 124.139, 670], ["M9", 174.139, 658], ["M9", 174.139, 664], ["M9", 174.139, 670], ["M9", 224.139, 658], ["M9", 224.139, 664], ["M9", 224.139, 670], ["M9", 274.139, 658], ["M9", 274.139, 664], ["M9", 274.139, 670], ["M9", 324.139, 658], ["M9", 324.139, 664], ["M9", 324.139, 670], ["M9", 374.139, 658], ["M9", 374.139, 664], ["M9", 374.139, 670], ["M9", 24.139, 708], ["M9", 24.139, 714], ["M9", 24.139, 720], ["M9", 74.139, 708], ["M9", 74.139, 714], ["M9", 74.139, 720], ["M9", 124.139, 708], ["M9", 124.139, 714], ["M9", 124.139, 720], ["M9", 174.139, 708], ["M9", 174.139, 714], ["M9", 174.139, 720], ["M9", 224.139, 708], ["M9", 224.139, 714], ["M9", 224.139, 720], ["M9", 274.139, 708], ["M9", 274.139, 714], ["M9", 274.139, 720], ["M9", 324.139, 708], ["M9", 324.139, 714], ["M9", 324.139, 720], ["M9", 374.139, 708], ["M9", 374.139, 714], ["M9", 374.139, 720], ["M9", 24.139, 758], ["M9", 24.139, 764], ["M9", 24.139, 770], ["M9", 74.139, 758], ["M9", 74.139, 764], ["M9", 74.139, 770], ["M9", 124.139, 758], ["M9", 124.139, 764], ["M9", 124.139, 770], ["M9", 174.139, 758], ["M9", 174.139, 764], ["M9", 174.139, 770], ["M9", 224.139, 758], ["M9", 224.139, 764], ["M9", 224.139, 770], ["M9", 274.139, 758], ["M9", 274.139, 764], ["M9", 274.139, 770], ["M9", 324.139, 758], ["M9", 324.139, 764], ["M9", 324.139, 770], ["M9", 374.139, 758], ["M9", 374.139, 764], ["M9", 374.139, 770]]
sources.VSS = [["M9", 27.139, 33], ["M9", 27.139, 39], ["M9", 27.139, 45], ["M9", 77.139, 33], ["M9", 77.139, 39], ["M9", 77.139, 45], ["M9", 127.139, 33], ["M9", 127.139, 39], ["M9", 127.139, 45], ["M9", 177.139, 33], ["M9", 177.139, 39], ["M9", 177.139, 45], ["M9", 227.139, 33], ["M9", 227.139, 39], ["M9", 227.139, 45], ["M9", 277.139, 33], ["M9", 277.139, 39], ["M9", 277.139, 45], ["M9", 327.139, 33], ["M9", 327.139, 39], ["M9", 327.139, 45], ["M9", 377.139, 33], ["M9", 377.139, 39], ["M9", 377.139, 45], ["M9", 27.139, 83], ["M9", 27.139, 89], ["M9", 27.139, 95], ["M9", 77.139, 83], ["M9", 77.139, 89], ["M9", 77.139, 95], ["M9", 127.139, 83], ["M9", 127.139, 89], ["M9", 127.139, 95], ["M9", 177.139, 83], ["M9", 177.139, 89], ["M9", 177.139, 95], ["M9", 227.139, 83], ["M9", 227.139, 89], ["M9", 227.139, 95], ["M9", 277.139, 83], ["M9", 277.139, 89], ["M9", 277.139, 95], ["M9", 327.139, 83], ["M9", 327.139, 89], ["M9", 327.139, 95], ["M9", 377.139, 83], ["M9", 377.139, 89], ["M9", 377.139, 95], ["M9", 27.139, 133], ["M9", 27.139, 139], ["M9", 27.139, 145], ["M9", 77.139, 133], ["M9", 77.139, 139], ["M9", 77.139, 145], ["M9", 127.139, 133], ["M9", 127.139, 139], ["M9", 127.139, 145], ["M9", 177.139, 133], ["M9", 177.139, 139], ["M9", 177.139, 145], ["M9", 227.139, 133], ["M9", 227.139, 139], ["M9", 227.139, 145], ["M9", 277.139, 133], ["M9", 277.139, 139], ["M9", 277.139, 145], ["M9", 327.139, 133], ["M9", 327.139, 139], ["M9", 327.139, 145], ["M9", 377.139, 133], ["M9", 377.139, 139], ["M9", 377.139, 145], ["M9", 27.139, 183], ["M9", 27.139, 189], ["M9", 27.139, 195], ["M9", 77.139, 183], ["M9", 77.139, 189], ["M9", 77.139, 195], ["M9", 127.139, 183], ["M9", 127.139, 189], ["M9", 127.139, 195], ["M9", 177.139, 183], ["M9", 177.139, 189], ["M9", 177.139, 195], ["M9", 227.139, 183], ["M9", 227.139, 189], ["M9", 227.139, 195], ["M9", 277.139, 183], ["M9", 277.139, 189], ["M9", 277.139, 195], ["M9", 327.139, 183], ["M9", 327.139, 189], ["M9", 327.139, 195], ["M9", 377.139, 183], ["M9", 377.139, 189], ["M9", 377.139, 195], ["M9", 27.139, 233], ["M9", 27.139, 239], ["M9", 27.139, 245], ["M9", 77.139, 233], ["M9", 77.139, 239], ["M9", 77.139, 245], ["M9", 127.139, 233], ["M9", 127.139, 239], ["M9", 127.139, 245], ["M9", 177.139, 233], ["M9", 177.139, 239], ["M9", 177.139, 245], ["M9", 227.139, 233], ["M9", 227.139, 239], ["M9", 227.139, 245], ["M9", 277.139, 233], ["M9", 277.139, 239], ["M9", 277.139, 245], ["M9", 327.139, 233], ["M9", 327.139, 239], ["M9", 327.139, 245], ["M9", 377.139, 233], ["M9", 377.139, 239], ["M9", 377.139, 245], ["M9", 27.139, 283], ["M9", 27.139, 289], ["M9", 27.139, 295], ["M9", 77.139, 283], ["M9", 77.139, 289], ["M9", 77.139, 295], ["M9", 127.139, 283], ["M9", 127.139, 289], ["M9", 127.139, 295], ["M9", 177.139, 283], ["M9", 177.139, 289], ["M9", 177.139, 295], ["M9", 227.139, 283], ["M9", 227.139, 289], ["M9", 227.139, 295], ["M9", 277.139, 283], ["M9", 277.139, 289], ["M9", 277.139, 295], ["M9", 327.139, 283], ["M9", 327.139, 289], ["M9", 327.139, 295], ["M9", 377.139, 283], ["M9", 377.139, 289], ["M9", 377.139, 295], ["M9", 27.139, 333], ["M9", 27.139, 339], ["M9", 27.139, 345], ["M9", 77.139, 333], ["M9", 77.139, 339], ["M9", 77.139, 345], ["M9", 127.139, 333], ["M9", 127.139, 339], ["M9", 127.139, 345], ["M9", 177.139, 333], ["M9", 177.139, 339], ["M9", 177.139, 345], ["M9", 227.139, 333], ["M9", 227.139, 339], ["M9", 227.139, 345], ["M9", 277.139, 333], ["M9", 277.139, 339], ["M9", 277.139, 345], ["M9", 327.139, 333], ["M9", 327.139, 339], ["M9", 327.139, 345], ["M9", 377.139, 333], ["M9", 377.139, 339], ["M9", 377.139, 345], ["M9", 27.139, 383], ["M9", 27.139, 389], ["M9", 27.139, 395], ["M9", 77.139, 383], ["M9", 77.139, 389], ["M9", 77.139, 395], ["M9", 127.139, 383], ["M9", 127.139, 389], ["M9", 127.139, 395], ["M9", 177.139, 383], ["M9", 177.139, 389], ["M9", 177.139, 395], ["M9", 227.139, 383], ["M9", 227.139, 389], ["M9", 227.139, 395], ["M9", 277.139, 383], ["M9", 277.139, 389], ["M9", 277.139, 395], ["M9", 327.139, 383], ["M9", 327.139, 389], ["M9", 327.139, 395], ["M9", 377.139, 383], ["M9", 377.139, 389], ["M9", 377.139, 395], ["M9", 27.139, 433], ["M9", 27.139, 439], ["M9", 27.139, 445], ["M9", 77.139, 433], ["M9", 77.139, 439], ["M9", 77.139, 445], ["M9", 127.139, 433], ["M9", 127.139, 439], ["M9", 127.139, 445], ["M9", 177.139, 433], ["M9", 177.139, 439], ["M9", 177.139, 445], ["M9", 227.139, 433], ["M9", 227.139, 439], ["M9", 227.139, 445], ["M9", 277.139, 433], ["M9", 277.139, 439], ["M9", 277.139, 445], ["M9", 327.139, 433], ["M9", 327.139, 439], ["M9", 327.139, 445], ["M9", 377.139, 433], ["M9", 377.139, 439], ["M9", 377.139, 445], ["M9", 27.139, 483], ["M9", 27.139, 489], ["M9", 27.139, 495], ["M9", 77.139, 483], ["M9", 77.139, 489], ["M9", 77.139, 495], ["M9", 127.139, 483], ["M9", 127.139, 489], ["M9", 127.139, 495], ["M9", 177.139, 483], ["M9", 177.139, 489], ["M9", 177.139, 495], ["M9", 227.139, 483], ["M9", 227.139, 489], ["M9", 227.139, 495], ["M9", 277.139, 483], ["M9", 277.139, 489], ["M9", 277.139, 495], ["M9", 327.139, 483], ["M9", 327.139, 489], ["M9", 327.139, 495], ["M9", 377.139, 483], ["M9", 377.139, 489], ["M9", 377.139, 495], ["M9", 27.139, 533], ["M9", 27.139, 539], ["M9", 27.139, 545], ["M9", 77.139, 533], ["M9", 77.139, 539], ["M9", 77.139, 545], ["M9", 127.139, 533], ["M9", 127.139, 539], ["M9", 127.139, 545], ["M9", 177.139, 533], ["M9", 177.139, 539], ["M9", 177.139, 545], ["M9", 227.139, 533], ["M9", 227.139, 539], ["M9", 227.139, 545], ["M9", 277.139, 533], ["M9", 277.139, 539], ["M9", 277.139, 545], ["M9", 327.139, 533], ["M9", 327.139, 539], ["M9", 327.139, 545], ["M9", 377.139, 533], ["M9", 377.139, 539], ["M9", 377.139, 545], ["M9", 27.139, 583], ["M9", 27.139, 589], ["M9", 27.139, 595], ["M9", 77.139, 583], ["M9", 77.139, 589], ["M9", 77.139, 595], ["M9", 127.139, 583], ["M9", 127.139, 589], ["M9", 127.139, 595], ["M9", 177.139, 583], ["M9", 177.139, 589], ["M9", 177.139, 595], ["M9", 227.139, 583], ["M9", 227.139, 589], ["M9", 227.139, 595], ["M9", 277.139, 583], ["M9", 277.139, 589], ["M9", 277.139, 595], ["M9", 327.139, 583], ["M9", 327.139, 589], ["M9", 327.139, 595], ["M9", 377.139, 583], ["M9", 377.139, 589], ["M9", 377.139, 595], ["M9", 27.139, 633], ["M9", 27.139, 639], ["M9", 27.139, 645], ["M9", 77.139, 633], ["M9", 77.139, 639], ["M9", 77.139, 645], ["M9", 127.139, 633], ["M9", 127.139, 639], ["M9", 127.139, 645], ["M9", 177.139, 633], ["M9", 177.139, 639], ["M9", 177.139, 645], ["M9", 227.139, 633], ["M9", 227.139, 639], ["M9", 227.139, 645], ["M9", 277.139, 633], ["M9", 277.139, 639], ["M9", 277.139, 645], ["M9", 327.139, 633], ["M9", 327.139, 639], ["M9", 327.139, 645], ["M9", 377.139, 633], ["M9", 377.139, 639], ["M9", 377.139, 645], ["M9", 27.139, 683], ["M9", 27.139, 689], ["M9", 27.139, 695], ["M9", 77.139, 683], ["M9", 77.139, 689], ["M9", 77.139, 695], ["M9", 127.139, 683], ["M9", 127.139, 689], ["M9", 127.139, 695], ["M9", 177.139, 683], ["M9", 177.139, 689], ["M9", 177.139, 695], ["M9", 227.139, 683], ["M9", 227.139, 689], ["M9", 227.139, 695], ["M9", 277.139, 683], ["M9", 277.139, 689], ["M9", 277.139, 695], ["M9", 327.139, 683], ["M9", 327.139, 689], ["M9", 327.139, 695], ["M9", 377.139, 683], ["M9", 377.139, 689], ["M9", 377.139, 695], ["M9", 27.139, 733], ["M9", 27.139, 739], ["M9", 27.139, 745], ["M9", 77.139, 733], ["M9", 77.139, 739], ["M9", 77.139, 745], ["M9", 127.139, 733], ["M9", 127.139, 739], ["M9", 127.139, 745], ["M9", 177.139, 733], ["M9", 177.139, 739], ["M9", 177.139, 745], ["M9", 227.139, 733], ["M9", 227.139, 739], ["M9", 227.139, 745], ["M9", 277.139, 733], ["M9", 277.139, 739], ["M9", 277.139, 745], ["M9", 327.139, 733], ["M9", 327.139, 739], ["M9", 327.139, 745], ["M9", 377.139, 733], ["M9", 377.139, 739], ["M9", 377.139, 745], ["M9", 27.139, 783], ["M9", 27.139, 789], ["M9", 27.139, 795], ["M9", 77.139, 783], ["M9", 77.139, 789], ["M9", 77.139, 795], ["M9", 127.139, 783], ["M9", 127.139, 789], ["M9", 127.139, 795], ["M9", 177.139, 783], ["M9", 177.139, 789], ["M9", 177.139, 795], ["M9", 227.139, 783], ["M9", 227.139, 789], ["M9", 227.139, 795], ["M9", 277.139, 783], ["M9", 277.139, 789], ["M9", 277.139, 795], ["M9", 327.139, 783], ["M9", 327.139, 789], ["M9", 327.139, 795], ["M9", 377.139, 783], ["M9", 377.139, 789], ["M9", 377.139, 795]]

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
reason = "held while the request is up; the core registers them one core_clk edge after the synchronized request rises, so they settle for as long as the request did"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_data", "u_apb_regs.error"]
reason = "loaded only at the edge that raises the acknowledge, which follows the request and is not reset, so they hold through a core reset until the request falls; the bridge loads them only after the synchronized acknowledge"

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
