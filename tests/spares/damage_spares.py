#!/usr/bin/env python3
# ============================================================================
# damage_spares.py : damaged copy of a spare database for checks/spares.py
# ============================================================================
# openroad -python tests/spares/damage_spares.py IN_FOLDER OUT_FOLDER basic|other
import os, shutil, sys
import odb

source, folder, which = sys.argv[1], sys.argv[2], sys.argv[3]
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(source, "6_final.odb"))
block = db.getChip().getBlock()
def find(name):
    # the damage stands for a tool that ignored dont_touch
    inst = block.findInst(name)
    if inst is not None:
        inst.setDoNotTouch(False)
        touched.append(inst)
    return inst

touched = []


# A routed net loses its wire before a pin leaves it, and a held tie net is
# released for the change and held again
def cut(pin):
    net = pin.getNet()
    if net is None:
        return
    held = net.isDoNotTouch()
    net.setDoNotTouch(False)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    pin.disconnect()
    net.setDoNotTouch(held)


def join(pin, net):
    held = net.isDoNotTouch()
    net.setDoNotTouch(False)
    pin.connect(net)
    net.setDoNotTouch(held)


if which == "basic":
    inst = find("spare_c03_nand2_1")
    location = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(location[0] + 1080, location[1])
    inst.setPlacementStatus("FIRM")
    print("swap", find("spare_c05_buf_0").swapMaster(db.findMaster("BUFx3_ASAP7_75t_" + find("spare_c05_buf_0").getMaster().getName().rsplit("_", 1)[1])))
    pin = find("spare_c07_aoi22_0").findITerm("B1")
    cut(pin)
    join(pin, block.findNet("spare_c07_lo0"))
    victim = find("spare_c09_xor2_1")
    for pin in victim.getITerms():
        if pin.getNet() is not None and pin.getSigType() not in ("POWER", "GROUND"):
            cut(pin)
    odb.dbInst_destroy(victim)
else:
    find("spare_c01_inv_0").setDoNotTouch(False)
    find("spare_c02_sdfh_0").setDoNotTouch(True)
    pin = find("spare_c04_sdfh_1").findITerm("SE")
    cut(pin)
    join(pin, block.findNet("spare_c04_lo0"))
    gated = next(i for i in block.getInsts() if i.getMaster().getName().startswith("ICG"))
    pin = find("spare_c06_sdfh_0").findITerm("CLK")
    cut(pin)
    join(pin, gated.findITerm("GCLK").getNet())
    extra = odb.dbInst_create(block, db.findMaster("NAND2x1_ASAP7_75t_R"), "spare_c99_nand2_0")
    extra.setLocation(20000, 20000)
    extra.setPlacementStatus("FIRM")
    find("spare_c08_tiehi_0").setPlacementStatus("PLACED")
    victim = next(i for i in block.getInsts() if i.getMaster().getName().startswith("NAND2x1") and not i.getName().startswith("spare"))
    pin = victim.findITerm("B")
    print("victim", victim.getName())
    cut(pin)
    join(pin, block.findNet("spare_c10_hi"))
    out = find("spare_c11_nor2_2").findITerm("Y")
    net = odb.dbNet_create(block, "spare_c11_nor2_2_used")
    out.connect(net)
    victim2 = next(i for i in block.getInsts() if i.getMaster().getName().startswith("NOR2x1") and not i.getName().startswith("spare"))
    pin = victim2.findITerm("A")
    cut(pin)
    join(pin, net)
    victim3 = next(i for i in block.getInsts() if i.getMaster().getName().startswith("INVx1") and not i.getName().startswith("spare"))
    pin = victim3.findITerm("A")
    cut(pin)
    join(pin, find("spare_c12_sdfh_1").findITerm("QN").getNet())
    pin = find("spare_c13_sdfh_0").findITerm("D")
    cut(pin)
    find("spare_c14_nand2_0").findITerm("VDD").disconnect()
    block.findNet("spare_c15_lo1").setDoNotTouch(False)

keep = {"spare_c01_inv_0", "spare_c02_sdfh_0", "spare_c09_xor2_1"}
for inst in touched:
    if inst.getName() not in keep and "sdfh" not in inst.getName():
        inst.setDoNotTouch(True)
if which != "basic":
    find("spare_c02_sdfh_0").setDoNotTouch(True)
os.makedirs(folder, exist_ok=True)
odb.write_db(db, os.path.join(folder, "6_final.odb"))
shutil.copy(os.path.join(source, "spares.tsv"), os.path.join(folder, "spares.tsv"))
sys.stdout.flush()
os._exit(0)
