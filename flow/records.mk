# PICTURES FOR THE RUN RECORDS
# Smaller copies of the final layouts, drawn again from the final DEFs, for
# runs/ and the README. The top is drawn at half a micron a pixel.
RECORD_PICTURES := runs/images

record-pictures: final-rdv_match final-rdv_release final-huesca_rdv
	@mkdir -p $(RECORD_PICTURES)
	BLOCK=rdv_match STAGE=6_final RESOLUTION=0.2 PICTURE=$(RECORD_PICTURES)/rdv_match.png $(VIEWER) flow/stages/image.tcl > $(BUILD)/rdv_match/logs/record_image.log 2>&1
	BLOCK=rdv_release STAGE=6_final RESOLUTION=0.2 PICTURE=$(RECORD_PICTURES)/rdv_release.png $(VIEWER) flow/stages/image.tcl > $(BUILD)/rdv_release/logs/record_image.log 2>&1
	BLOCK=huesca_rdv STAGE=6_final RESOLUTION=0.5 PICTURE=$(RECORD_PICTURES)/huesca_rdv.png $(VIEWER) flow/stages/image.tcl > $(BUILD)/huesca_rdv/logs/record_image.log 2>&1

# The placed designs, for the placement records
placement-pictures: place-rdv_match place-rdv_release place-huesca_rdv
	@mkdir -p $(RECORD_PICTURES)
	BLOCK=rdv_match STAGE=3_place RESOLUTION=0.2 PICTURE=$(RECORD_PICTURES)/rdv_match_place.png $(VIEWER) flow/stages/image.tcl > $(BUILD)/rdv_match/logs/record_place_image.log 2>&1
	BLOCK=rdv_release STAGE=3_place RESOLUTION=0.2 PICTURE=$(RECORD_PICTURES)/rdv_release_place.png $(VIEWER) flow/stages/image.tcl > $(BUILD)/rdv_release/logs/record_place_image.log 2>&1
	BLOCK=huesca_rdv STAGE=3_place RESOLUTION=0.5 PICTURE=$(RECORD_PICTURES)/huesca_rdv_place.png $(VIEWER) flow/stages/image.tcl > $(BUILD)/huesca_rdv/logs/record_place_image.log 2>&1

.PHONY: record-pictures placement-pictures
