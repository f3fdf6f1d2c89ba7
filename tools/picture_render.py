import sys, zlib, struct
src, dst = sys.argv[1], sys.argv[2]
rows = [l.split() for l in open(src)]
die = [int(v) for v in rows[0][1:5]]
scale = 1600.0 / (die[2] - die[0])
W = 1600; H = int((die[3] - die[1]) * scale) + 1
img = bytearray([255] * (W * H * 3))
def rect(b, color, fill=True, width=1):
    x0 = int((b[0]-die[0])*scale); x1 = max(x0+1, int((b[2]-die[0])*scale))
    y0 = int((b[1]-die[1])*scale); y1 = max(y0+1, int((b[3]-die[1])*scale))
    for y in range(max(0,y0), min(H,y1)):
        for x in range(max(0,x0), min(W,x1)):
            if fill or x < x0+width or x >= x1-width or y < y0+width or y >= y1-width:
                i = ((H-1-y)*W + x)*3; img[i:i+3] = bytes(color)
density = {}
cell = 4.0 / scale
for r in rows:
    if r[0] == 'cell':
        b = [int(v) for v in r[1:5]]
        k = (int((b[0]-die[0])*scale)//4, int((b[1]-die[1])*scale)//4)
        density[k] = density.get(k, 0) + (b[2]-b[0])*(b[3]-b[1])
area = (4/scale)**2
for (kx, ky), a in density.items():
    f = min(1.0, a/area)
    shade = int(235 - 150*f)
    rect([die[0]+kx*4/scale, die[1]+ky*4/scale, die[0]+(kx+1)*4/scale, die[1]+(ky+1)*4/scale], (shade, shade, 255))
for r in rows:
    b = [int(v) for v in r[1:5]] if len(r) >= 5 else None
    if r[0] == 'core': rect(b, (0,0,0), False, 1)
    if r[0] == 'blockage': rect(b, (255,170,0), False, 3)
for r in rows:
    b = [int(v) for v in r[1:5]] if len(r) >= 5 else None
    if r[0] == 'macro':
        color = {'fakeregfile_128x64': (60,150,60), 'fakeram_256x64': (170,60,60), 'fakeram7_256x32': (150,60,170)}[r[6]]
        rect(b, color)
        # pin edge drawn dark
        w = 4/scale
        if r[5] in ('R0', 'MX'): rect([b[0], b[1], b[0]+w, b[3]], (0,0,0))
        else: rect([b[2]-w, b[1], b[2], b[3]], (0,0,0))
    if r[0] == 'hub': rect([b[0]-400, b[1]-400, b[2]+400, b[3]+400], (255,0,0))
    if r[0] == 'pin':
        color = {1:(0,120,255), 2:(0,180,0), 3:(255,0,0), 4:(120,120,120)}[int(r[5])]
        g = 6/scale
        rect([b[0]-g, b[1]-g, b[2]+g, b[3]+g], color)
for r in rows:
    if r[0] == 'wire':
        b = [int(v) for v in r[1:5]]
        g = 1.5/scale
        rect([b[0]-g, b[1]-g, b[2]+g, b[3]+g], (255,140,0))
for r in rows:
    if r[0] == 'mark':
        b = [int(v) for v in r[1:5]]
        g = 10/scale
        rect([b[0]-g, b[1]-g, b[2]+g, b[3]+g], (230,0,0), False, 3)
raw = b''.join(b'\x00' + bytes(img[y*W*3:(y+1)*W*3]) for y in range(H))
def chunk(t, d): return struct.pack('>I', len(d)) + t + d + struct.pack('>I', zlib.crc32(t+d) & 0xffffffff)
png = b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', W, H, 8, 2, 0, 0, 0)) + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b'')
open(dst, 'wb').write(png)
